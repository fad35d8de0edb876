// ===========================================================================
// model_case.cpp : reference card model on a full-length case
// ===========================================================================
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "measure.h"
#include "traffic.h"

namespace {

// Admission after the preamble and the frame at one byte per cycle, and the
// receive path, as make_cases.py assumes
constexpr double kAdmissionDelay = 48.0;
constexpr int    kHoldDelay      = 0x0807;

const std::vector<std::string> kBenchKeywords = {
    "untagged", "vlan", "dscp", "send", "phy", "line", "line_fault", "reset", "sram_error",
    "drain", "reference", "register", "sram", "far", "sample", "loss", "write", "hold_delay"};

struct Send {
    double time;
    int    port;
    int    flow;
    int    length;
};

int option(const mapper::ExtraLine& line, const std::string& key, int fallback)
{
    auto found = line.options.find(key);
    return found == line.options.end() ? fallback : std::stoi(found->second, nullptr, 0);
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 2 && argc != 5) {
        std::fprintf(stderr, "usage: model_case CASE [FLOW PORT STEP]\n");
        return 2;
    }
    try {
        mapper::TrafficCase traffic = mapper::read_traffic(argv[1], kBenchKeywords);

        // Classifier entries and PHY clocks
        std::map<int, int> untagged;
        std::map<std::pair<int, int>, int> tagged;
        double ppm[4] = {0.0, 0.0, 0.0, 0.0};
        for (const mapper::ExtraLine& line : traffic.extra) {
            if (line.keyword == "untagged")
                untagged[std::stoi(line.words.at(0))] = option(line, "flow", 0);
            else if (line.keyword == "vlan")
                tagged[{std::stoi(line.words.at(0)), option(line, "vid", 0)}] = option(line, "flow", 0);
            else if (line.keyword == "phy")
                ppm[std::stoi(line.words.at(0)) & 3] = std::stod(line.options.at("ppm"));
            else if (line.keyword == "hold_delay")
                traffic.timing.hold_delay = std::stoi(line.words.at(0), nullptr, 0);
            else if (line.keyword == "write" && std::stoi(line.words.at(0), nullptr, 0) == kHoldDelay)
                traffic.timing.hold_delay = option(line, "value", 0);
            else if (line.keyword == "write")
                throw std::runtime_error("a write of " + line.words.at(0) + " is not modelled here");
            else if (line.keyword == "far" || line.keyword == "dscp" || line.keyword == "reset" ||
                     line.keyword == "line_fault" || line.keyword == "sram_error")
                throw std::runtime_error(line.keyword + " lines are not modelled here");
        }

        // Frames in time order on each ingress port, back to back at most
        std::vector<Send> sends;
        for (const mapper::ExtraLine& line : traffic.extra) {
            if (line.keyword != "send")
                continue;
            const int port = std::stoi(line.words.at(0)) & 3;
            const int length = option(line, "length", 64);
            const int count = option(line, "count", 1);
            const auto vid = line.options.find("vid");
            const int flow = vid == line.options.end() ? untagged.at(port)
                                                       : tagged.at({port, std::stoi(vid->second)});
            double spacing = option(line, "gap", length + 20);
            if (line.options.count("pace"))
                spacing = (length + 20) * 500.0 / std::stod(line.options.at("pace")) * 1.00001;
            const double at = option(line, "at", 0);
            for (int index = 0; index < count; ++index)
                sends.push_back({at + index * spacing, port, flow, length});
        }
        std::stable_sort(sends.begin(), sends.end(),
                         [](const Send& a, const Send& b) { return a.time < b.time; });

        mapper::Card card(traffic.timing);
        for (mapper::HostInput host : traffic.hosts) {
            host.time = std::max<uint64_t>(host.time, 1);
            card.add_host(host);
        }
        double free_at[4] = {0.0, 0.0, 0.0, 0.0};
        std::set<uint64_t> used;
        uint32_t seed = 1;
        for (const Send& send : sends) {
            const double start = std::max(send.time, free_at[send.port]);
            free_at[send.port] = start + (send.length + 20) * (1.0 + ppm[send.port] * 1e-6);
            uint64_t admission = uint64_t(start + send.length + 8 + kAdmissionDelay) | 1;
            while (used.count(admission))
                admission += 2;
            used.insert(admission);
            mapper::FrameInput frame;
            frame.time = admission;
            frame.flow = send.flow;
            frame.length = send.length;
            frame.seed = seed++;
            card.add_frame(frame);
        }

        uint64_t drain = 200000;
        for (const mapper::ExtraLine& line : traffic.extra)
            if (line.keyword == "drain")
                drain = std::stoull(line.words.at(0));
        card.run(traffic.end + drain);

        // Worst line lateness per destination port
        std::map<int, std::pair<long, int64_t>> ports;
        long missing = 0;
        for (const mapper::FrameResult& frame : card.frames()) {
            if (frame.cause != mapper::Cause::accepted)
                continue;
            if (frame.line_end == mapper::kNever) {
                missing += 1;
                continue;
            }
            const int64_t late = int64_t(frame.line_end) - int64_t(frame.deadline);
            auto entry = ports.emplace(frame.port, std::make_pair(0L, late)).first;
            entry->second.first += 1;
            entry->second.second = std::max(entry->second.second, late);
        }
        for (const auto& [port, entry] : ports)
            std::printf("model: port %d, %ld frames, worst lateness %.2f us at the line\n", port,
                        entry.first, double(entry.second) / 125.0);
        if (missing != 0)
            std::printf("model: %ld accepted frames not on the line by the end\n", missing);

        if (argc == 5) {
            const int flow = std::atoi(argv[2]);
            const int port = std::atoi(argv[3]);
            const int step = std::atoi(argv[4]);
            uint64_t first = mapper::kNever;
            uint64_t last = 0;
            int64_t early = INT64_MAX;
            int64_t late = INT64_MIN;
            for (const mapper::FrameResult& frame : card.frames()) {
                if (frame.input.flow != flow || frame.delivered == mapper::kNever ||
                    frame.port != port)
                    continue;
                first = std::min(first, frame.delivered);
                last = std::max(last, frame.delivered);
                const int64_t offset = int64_t(frame.delivered) - int64_t(frame.deadline);
                early = std::min(early, offset);
                late = std::max(late, offset);
            }
            if (first == mapper::kNever)
                throw std::runtime_error("no departure of flow " + std::to_string(flow));
            const mapper::WindowError error = mapper::window_error(
                card.frames(), flow, step, first, std::min<uint64_t>(traffic.end, last + 1));
            std::printf("model: flow %d, k = %d, %ld frames, ", flow, step, error.deliveries);
            if (error.windows_from == 0)
                std::printf("no whole window");
            else
                std::printf("window error %+lld to %+lld bytes (%ld positions)",
                            (long long)error.low, (long long)error.high, error.windows_from);
            std::printf(", departure offset %.2f to %.2f us after D\n", double(early) / 125.0,
                        double(late) / 125.0);
        }
    } catch (const std::exception& error) {
        std::printf("model: ERROR %s\n", error.what());
        return 1;
    }
    return 0;
}
