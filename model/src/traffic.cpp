// ===========================================================================
// traffic.cpp : traffic case file reader
// ===========================================================================
#include "traffic.h"

#include <algorithm>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace mapper {

namespace {

struct Reader {
    std::string path;
    int         line = 0;

    [[noreturn]] void fail(const std::string& message) const
    {
        throw std::runtime_error(path + ":" + std::to_string(line) + ": " + message);
    }

    uint64_t number(const std::string& text) const
    {
        try {
            size_t used = 0;
            const uint64_t value = std::stoull(text, &used, 0);
            if (used != text.size())
                fail("bad number '" + text + "'");
            return value;
        } catch (const std::logic_error&) {
            fail("bad number '" + text + "'");
        }
    }
};

using Options = std::map<std::string, std::string>;

uint64_t take(const Reader& reader, Options& options, const std::string& key, uint64_t fallback,
              bool required = false)
{
    auto found = options.find(key);
    if (found == options.end()) {
        if (required)
            reader.fail("missing " + key + "=");
        return fallback;
    }
    const uint64_t value = reader.number(found->second);
    options.erase(found);
    return value;
}

void finish(const Reader& reader, const Options& options)
{
    if (!options.empty())
        reader.fail("unknown option '" + options.begin()->first + "'");
}

}  // namespace

TrafficCase read_traffic(const std::string& path, const std::vector<std::string>& harness_keywords)
{
    std::ifstream file(path);
    if (!file)
        throw std::runtime_error(path + ": cannot open");

    TrafficCase traffic;
    Reader reader;
    reader.path = path;
    bool have_end = false;
    std::string text;

    while (std::getline(file, text)) {
        reader.line += 1;
        const size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);

        std::istringstream stream(text);
        std::vector<std::string> words;
        Options options;
        std::string word;
        while (stream >> word) {
            const size_t equals = word.find('=');
            if (equals == std::string::npos)
                words.push_back(word);
            else
                options[word.substr(0, equals)] = word.substr(equals + 1);
        }
        if (words.empty() && options.empty())
            continue;
        if (words.empty())
            reader.fail("line without a keyword");

        const std::string keyword = words[0];
        auto positional = [&](size_t index) {
            if (index >= words.size())
                reader.fail(keyword + ": missing field " + std::to_string(index));
            return reader.number(words[index]);
        };

        if (std::find(harness_keywords.begin(), harness_keywords.end(), keyword) !=
            harness_keywords.end()) {
            ExtraLine extra;
            extra.line = reader.line;
            extra.keyword = keyword;
            extra.words.assign(words.begin() + 1, words.end());
            extra.options = options;
            traffic.extra.push_back(extra);
            continue;
        }

        if (keyword == "timing") {
            CardTiming& timing = traffic.timing;
            timing.commit_latency = int(take(reader, options, "commit_latency", uint64_t(timing.commit_latency)));
            timing.write_cycles_per_word = int(take(reader, options, "write_cycles_per_word", uint64_t(timing.write_cycles_per_word)));
            timing.read_latency = int(take(reader, options, "read_latency", uint64_t(timing.read_latency)));
            timing.read_cycles_per_word = int(take(reader, options, "read_cycles_per_word", uint64_t(timing.read_cycles_per_word)));
            timing.line_delay = int(take(reader, options, "line_delay", uint64_t(timing.line_delay)));
            timing.hold_delay = int(take(reader, options, "hold_delay", uint64_t(timing.hold_delay)));
            timing.receive_origin = uint32_t(take(reader, options, "receive_origin", timing.receive_origin));
            if (timing.hold_delay > 65535 || timing.receive_origin > kTimeMask)
                reader.fail("timing: hold_delay or receive_origin out of range");
            timing.build_line = take(reader, options, "build_line", timing.build_line ? 1 : 0) != 0;
            finish(reader, options);
        } else if (keyword == "flow") {
            HostInput host;
            host.kind = HostKind::configure;
            host.flow = int(positional(1));
            host.time = take(reader, options, "at", 0);
            host.config.enable = take(reader, options, "enable", 1) != 0;
            host.config.port = int(take(reader, options, "port", 0));
            host.config.step = int(take(reader, options, "k", 0, true));
            host.config.burst = uint32_t(take(reader, options, "burst", 0));
            host.config.window = int(take(reader, options, "window", ~uint64_t(0)));
            host.config.base = int(take(reader, options, "base", 0));
            host.config.size = int(take(reader, options, "size", 256));
            host.hold = take(reader, options, "hold", 0) != 0;
            const uint64_t level = take(reader, options, "level", ~uint64_t(0));
            finish(reader, options);
            if (host.config.window < 0)
                host.config.window = recommended_window(host.config.step);
            if (host.flow < 0 || host.flow >= kFlows || host.config.port >= kPorts ||
                host.config.step > kMaxStep || host.config.window > 4095)
                reader.fail("flow: field out of range");
            traffic.hosts.push_back(host);
            if (level != ~uint64_t(0)) {
                HostInput fill = host;
                fill.kind = HostKind::level;
                fill.value = level;
                traffic.hosts.push_back(fill);
            }
        } else if (keyword == "rate" || keyword == "burst" || keyword == "level" ||
                   keyword == "route" || keyword == "stop" || keyword == "clear") {
            HostInput host;
            host.flow = int(positional(1));
            host.time = take(reader, options, "at", 0, true);
            if (keyword == "rate") {
                host.kind = HostKind::rate;
                host.value = take(reader, options, "k", 0, true);
                if (host.value > kMaxStep)
                    reader.fail("rate: k out of range");
            } else if (keyword == "burst") {
                host.kind = HostKind::burst;
                host.value = take(reader, options, "bytes", 0, true);
            } else if (keyword == "level") {
                host.kind = HostKind::level;
                host.value = take(reader, options, "bytes", 0, true);
            } else if (keyword == "route") {
                host.kind = HostKind::route;
                host.enable = take(reader, options, "enable", 1) != 0;
                host.hold = take(reader, options, "hold", 0) != 0;
                host.value = take(reader, options, "port", 0, true);
            } else if (keyword == "clear") {
                host.kind = HostKind::clear;
            } else {
                host.kind = HostKind::stop;
            }
            finish(reader, options);
            if (host.flow < 0 || host.flow >= kFlows)
                reader.fail(keyword + ": flow out of range");
            traffic.hosts.push_back(host);
        } else if (keyword == "frame") {
            FrameInput frame;
            frame.time = positional(1);
            frame.flow = int(positional(2));
            frame.length = int(positional(3));
            frame.errored = take(reader, options, "errored", 0) != 0;
            frame.seed = uint32_t(take(reader, options, "seed", traffic.frames.size() + 1));
            frame.content = true;
            finish(reader, options);
            if ((frame.time & 1) == 0)
                reader.fail("frame: admission cycle must be odd");
            if (frame.flow < 0 || frame.flow >= kFlows || frame.length < kMinLength ||
                frame.length > kMaxLength)
                reader.fail("frame: field out of range");
            traffic.frames.push_back(frame);
        } else if (keyword == "frames") {
            const int flow = int(take(reader, options, "flow", 0, true));
            const int length = int(take(reader, options, "length", 0, true));
            const uint64_t start = take(reader, options, "start", 0, true);
            const uint64_t gap = take(reader, options, "gap", 0, true);
            const uint64_t count = take(reader, options, "count", 0, true);
            finish(reader, options);
            if ((start & 1) == 0 || (gap & 1) != 0)
                reader.fail("frames: start must be odd and gap even");
            if (flow < 0 || flow >= kFlows || length < kMinLength || length > kMaxLength)
                reader.fail("frames: field out of range");
            for (uint64_t index = 0; index < count; ++index) {
                FrameInput frame;
                frame.time = start + index * gap;
                frame.flow = flow;
                frame.length = length;
                frame.seed = uint32_t(traffic.frames.size() + 1);
                frame.content = true;
                traffic.frames.push_back(frame);
            }
        } else if (keyword == "run") {
            traffic.end = positional(1);
            have_end = true;
            finish(reader, options);
        } else {
            reader.fail("unknown keyword '" + keyword + "'");
        }
    }

    if (!have_end)
        throw std::runtime_error(path + ": no run line");
    return traffic;
}

}  // namespace mapper
