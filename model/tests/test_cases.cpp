// ===========================================================================
// test_cases.cpp : traffic cases through the card and its loopback
// ===========================================================================
#include <dirent.h>

#include <algorithm>
#include <map>
#include <sstream>

#include "card.h"
#include "check.h"
#include "ethernet.h"
#include "traffic.h"

using namespace mapper;

#ifndef CASE_DIRECTORY
#error "CASE_DIRECTORY must name tests/cases"
#endif

namespace {

std::vector<std::string> model_cases()
{
    std::vector<std::string> paths;
    DIR* directory = opendir(CASE_DIRECTORY);
    CHECK_MSG(directory != nullptr, std::string("cannot open ") + CASE_DIRECTORY);
    while (dirent* entry = readdir(directory)) {
        const std::string name = entry->d_name;
        if (name.rfind("model_", 0) == 0 && name.size() > 4 &&
            name.compare(name.size() - 4, 4, ".txt") == 0)
            paths.push_back(std::string(CASE_DIRECTORY) + "/" + name);
    }
    closedir(directory);
    std::sort(paths.begin(), paths.end());
    return paths;
}

}  // namespace

// Every frame that leaves after the far end is in frame comes back whole,
// in sequence, with its FCS inverted when errored.
TEST(traffic_cases_loop_back)
{
    const std::vector<std::string> paths = model_cases();
    CHECK(paths.size() >= 3);
    for (const std::string& path : paths) {
        TrafficCase traffic = read_traffic(path);
        traffic.timing.build_line = traffic.end <= 20000000;
        Card card(traffic.timing);
        for (const HostInput& host : traffic.hosts)
            card.add_host(host);
        for (const FrameInput& frame : traffic.frames)
            card.add_frame(frame);
        card.run(traffic.end);

        std::map<std::pair<int, int>, const DropFrame*> returned;
        for (const DropFrame& drop : card.drop_output())
            returned[{drop.flow, drop.sequence}] = &drop;

        long sent = 0;
        long compared = 0;
        for (const FrameResult& frame : card.frames()) {
            if (frame.line_end == kNever)
                continue;
            sent += 1;
            if (!traffic.timing.build_line || frame.line_start < card.first_deframed ||
                frame.route_drop)
                continue;
            FrameContent content;
            content.length = frame.input.length;
            content.seed = frame.input.seed;
            const auto found = returned.find({frame.input.flow, frame.sequence});
            CHECK_MSG(found != returned.end(), path + ": frame missing in the drop output");
            CHECK_MSG(found->second->bytes == drop_bytes(build_frame(content), frame.input.errored),
                      path + ": drop bytes differ");
            compared += 1;
        }
        std::ostringstream text;
        text << path.substr(path.rfind('/') + 1) << ": " << card.frames().size() << " admissions, "
             << sent << " on the line, " << compared << " compared after loopback";
        check::note(text.str());
        CHECK(sent > 0);
        CHECK(!traffic.timing.build_line || compared > 0);
    }
}
