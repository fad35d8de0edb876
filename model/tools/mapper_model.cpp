// ===========================================================================
// mapper_model.cpp : expected outputs of a traffic case
// ===========================================================================
#include <cstdio>
#include <cstring>
#include <exception>
#include <map>
#include <string>
#include <tuple>

#include "card.h"
#include "ethernet.h"
#include "traffic.h"

using namespace mapper;

static void usage()
{
    std::fprintf(stderr, "usage: mapper_model [--bytes] [--line] CASE\n");
}

static std::string hex(const std::vector<uint8_t>& bytes)
{
    static const char digits[] = "0123456789abcdef";
    std::string text;
    for (uint8_t byte : bytes) {
        text.push_back(digits[byte >> 4]);
        text.push_back(digits[byte & 15]);
    }
    return text;
}

int main(int argc, char** argv)
{
    bool print_bytes = false;
    bool print_line = false;
    const char* path = nullptr;
    for (int index = 1; index < argc; ++index) {
        if (std::strcmp(argv[index], "--bytes") == 0)
            print_bytes = true;
        else if (std::strcmp(argv[index], "--line") == 0)
            print_line = true;
        else if (argv[index][0] == '-' || path) {
            usage();
            return 2;
        } else
            path = argv[index];
    }
    if (!path) {
        usage();
        return 2;
    }

    try {
        TrafficCase traffic = read_traffic(path);
        if (print_line)
            traffic.timing.build_line = true;

        Card card(traffic.timing);
        for (const HostInput& host : traffic.hosts)
            card.add_host(host);
        for (const FrameInput& frame : traffic.frames)
            card.add_frame(frame);
        if (print_line)
            card.line_observer = [](uint64_t time, uint32_t word) {
                std::printf("lineword %llu %05x\n", (unsigned long long)time, word);
            };
        card.run(traffic.end);

        // Host commands and admissions
        static const char* const kinds[] = {"configure", "rate", "clear", "route", "stop",
                                            "burst", "level"};
        for (const auto& result : card.host_results())
            std::printf("host %llu %s %d refusal=%d\n", (unsigned long long)result.first.time,
                        kinds[int(result.first.kind)], result.first.flow, int(result.second));
        long counts[4] = {0, 0, 0, 0};
        for (const FrameResult& frame : card.frames()) {
            counts[int(frame.cause)] += 1;
            std::printf("admit %llu %d %d %s\n", (unsigned long long)frame.input.time,
                        frame.input.flow, frame.input.length, cause_name(frame.cause));
        }

        // Line frames and lateness
        long long worst = -(1LL << 62);
        long on_line = 0;
        for (const FrameResult& frame : card.frames()) {
            if (frame.line_end == kNever)
                continue;
            Header header;
            header.flow = frame.input.flow;
            header.length = frame.input.length;
            header.sequence = frame.sequence;
            header.errored = frame.input.errored;
            header.stamp = frame.stamp;
            const long long late = (long long)frame.line_end - (long long)frame.deadline;
            worst = std::max(worst, late);
            on_line += 1;
            std::printf("line %d %d %d %d header=%016llx grant=%llu start=%llu end=%llu "
                        "deadline=%llu late=%lld stamp=%d\n",
                        header.flow, header.sequence, header.length, header.errored ? 1 : 0,
                        (unsigned long long)make_header(header), (unsigned long long)frame.grant,
                        (unsigned long long)frame.line_start, (unsigned long long)frame.line_end,
                        (unsigned long long)frame.deadline, late, header.stamp);
        }

        // Drop output
        std::map<std::pair<int, int>, const DropFrame*> through_line;
        for (const DropFrame& drop : card.drop_output())
            through_line[{drop.flow, drop.sequence}] = &drop;
        int mismatches = 0;
        for (const FrameResult& frame : card.frames()) {
            if (frame.delivered == kNever)
                continue;
            FrameContent content;
            content.length = frame.input.length;
            content.seed = frame.input.seed;
            std::vector<uint8_t> bytes = build_frame(content);
            if (frame.input.errored)
                for (size_t index = bytes.size() - 4; index < bytes.size(); ++index)
                    bytes[index] ^= 0xFF;
            if (print_line && frame.line_start >= card.first_deframed && !frame.route_drop) {
                auto found = through_line.find({frame.input.flow, frame.sequence});
                if (found == through_line.end() || found->second->bytes != bytes)
                    mismatches += 1;
                else if (found->second->stamp != frame.stamp ||
                         header_departure(card.first_deframed + uint64_t(kLineFrameWords) *
                                                                    found->second->line_frame,
                                          found->second->header_word) != frame.line_start)
                    mismatches += 1;
            }
            std::vector<uint8_t> tail(bytes.end() - 4, bytes.end());
            std::printf("drop %d %d %d %d fcs=%s delivered=%llu held=%d %s=%s\n", frame.port,
                        frame.input.flow, frame.sequence, frame.input.length,
                        frame.input.errored ? "inverted" : "good",
                        (unsigned long long)frame.delivered, frame.held ? 1 : 0,
                        print_bytes ? "bytes" : "tail", hex(print_bytes ? bytes : tail).c_str());
        }

        std::printf("summary frames=%zu accepted=%ld policer=%ld buffer=%ld disabled=%ld "
                    "line=%ld worst_late=%lld",
                    card.frames().size(), counts[0], counts[1], counts[2], counts[3], on_line,
                    on_line ? worst : 0LL);
        if (print_line)
            std::printf(" line_frames=%ld deframed=%zu mismatches=%d", card.line_frames,
                        card.drop_output().size(), mismatches);
        std::printf("\n");
        return mismatches == 0 ? 0 : 1;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "mapper_model: %s\n", error.what());
        return 2;
    }
}
