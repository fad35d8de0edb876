// ===========================================================================
// scoreboard.cpp : egress port monitor and delivery checks
// ===========================================================================
#include "scoreboard.h"

#include <algorithm>
#include <map>

namespace vline {

// ---------------------------------------------------------------------------
// Egress monitor
// ---------------------------------------------------------------------------
Egress::Egress(Bench& bench, FrameFactory& factory)
    : routes(1024), bench_(bench), factory_(factory)
{
}

void Egress::tick()
{
    Vvline_top& pins = bench_.top();
    const int64_t now = bench_.now();

    for (int port = 0; port < 4; ++port)
        if ((pins.eg_abort >> port) & 1) {
            aborts.push_back(Abort{port, now, open_[port]});
            open_[port] = false;
            words_[port].clear();
        }

    int valid_ports = 0;
    for (int port = 0; port < 4; ++port) {
        if (!((pins.eg_valid >> port) & 1))
            continue;
        valid_ports += 1;
        eg_words += 1;
        if (pins.eg_first) {
            if (open_[port])
                protocol.push_back(format("eg_first inside a frame on port %d", port));
            open_[port] = true;
            length_[port] = pins.eg_length;
            errored_[port] = pins.eg_errored;
            sideband_[port].flow = pins.eg_flow;
            sideband_[port].hold = pins.eg_hold != 0;
            sideband_[port].barrier = pins.eg_barrier != 0;
            sideband_[port].stamp_ok = pins.eg_stamp_ok != 0;
            sideband_[port].playout = pins.eg_playout;
            sideband_[port].cycle = bench_.core_cycles();
            start_time_[port] = now;
            words_[port].clear();
            starts_.push_back(now);
        } else if (!open_[port]) {
            protocol.push_back(format("eg_valid outside a frame on port %d", port));
            continue;
        }
        words_[port].push_back(pins.eg_data);
        if (pins.eg_last) {
            Delivered frame = sideband_[port];
            frame.port = port;
            frame.length = length_[port];
            frame.errored = errored_[port];
            frame.words = words_[port];
            frame.first_time = start_time_[port];
            frame.last_time = now;
            if (int(frame.words.size()) != (frame.length + 7) / 8)
                protocol.push_back(format("port %d frame of L = %d ended after %zu words", port,
                                          frame.length, frame.words.size()));
            const uint32_t serial = uint32_t(frame.words.front());
            if (serial < factory_.count()) {
                const SentFrame& sent = factory_.frame(serial);
                frame.serial = serial;
                frame.matches = sent.length == frame.length && sent.errored == frame.errored &&
                                sent.words == frame.words &&
                                routes[size_t(sent.flow)].port == port;
            }
            delivered.push_back(frame);
            open_[port] = false;
        }
    }
    if (valid_ports > 1)
        protocol.push_back(format("eg_valid on %d ports in one cycle", valid_ports));
}

int64_t Egress::first_start_after(int64_t time) const
{
    for (int64_t start : starts_)
        if (start > time)
            return start;
    return -1;
}

// ---------------------------------------------------------------------------
// Delivery against the sent frames
// ---------------------------------------------------------------------------
void check_delivery(Case& check, const Bench& bench, const Egress& egress, FrameFactory& factory,
                    const LineSource* source, DeliveryCheck& rules)
{
    auto in_window = [&](int64_t from, int64_t to) {
        for (const Window& window : rules.windows)
            if (from - rules.margin <= window.to && to + rules.margin >= window.from)
                return true;
        return false;
    };

    std::map<uint32_t, int> seen;
    int64_t previous = -1;
    for (size_t index = rules.delivered_from; index < egress.delivered.size(); ++index) {
        const Delivered& frame = egress.delivered[index];
        if (frame.matches && (frame.serial < rules.first || frame.serial > rules.last))
            continue;
        if (!frame.matches) {
            if (!in_window(frame.first_time, frame.last_time))
                check.fail(format("frame on port %d (L = %d, tag %lld) delivered at %.3f us does "
                                  "not match any sent frame", frame.port, frame.length,
                                  (long long)frame.serial, double(frame.first_time) / kUs));
            continue;
        }
        const SentFrame& sent = factory.frame(uint32_t(frame.serial));
        if (sent.fault != Fault::none || !egress.routes[size_t(sent.flow)].enable)
            check.fail(format("frame %lld delivered although its header is faulty or its flow "
                              "is disabled", (long long)frame.serial));
        if (frame.serial <= previous)
            check.fail(format("frame %lld delivered after frame %lld", (long long)frame.serial,
                              (long long)previous));
        previous = frame.serial;
        seen[uint32_t(frame.serial)] += 1;
    }

    const uint32_t last = std::min<uint32_t>(rules.last, uint32_t(factory.count()) - 1);
    for (uint32_t serial = rules.first; serial <= last; ++serial) {
        const SentFrame& sent = factory.frame(serial);
        const bool wanted = sent.fault == Fault::none && egress.routes[size_t(sent.flow)].enable;
        if (!wanted)
            continue;
        bool exempt = false;
        if (source != nullptr) {
            const int64_t from = source->time_of_word(sent.first_line_word);
            const int64_t to = source->time_of_word(sent.last_line_word);
            if (from < 0 || to < 0 || to + rules.margin > bench.now())
                continue;
            exempt = in_window(from, to);
        }
        const int count = seen.count(serial) ? seen[serial] : 0;
        if (exempt) {
            if (count == 0)
                rules.lost += 1;
            continue;
        }
        rules.checked += 1;
        if (count != 1)
            check.fail(format("frame %u (flow %d, L = %d) delivered %d times", serial, sent.flow,
                              sent.length, count));
    }
}

// ---------------------------------------------------------------------------
// Delivery against the model demapper
// ---------------------------------------------------------------------------
void compare_with_model(Case& check, const Egress& egress, size_t begin,
                        const std::vector<mapper::DropFrame>& model)
{
    const size_t count = egress.delivered.size() - begin;
    if (count != model.size())
        check.fail(format("%zu frames delivered, model delivers %zu", count, model.size()));
    for (size_t index = 0; index < count && index < model.size(); ++index) {
        const Delivered& frame = egress.delivered[begin + index];
        const mapper::DropFrame& expected = model[index];
        const std::vector<uint64_t> words =
            mapper::pack_words(mapper::drop_bytes(expected.bytes, expected.errored));
        if (frame.port != expected.port || frame.length != expected.length ||
            frame.errored != expected.errored || frame.words != words) {
            check.fail(format("frame %zu differs from the model: port %d/%d, L %d/%d, errored "
                              "%d/%d, data %s", index, frame.port, expected.port, frame.length,
                              expected.length, frame.errored, expected.errored,
                              frame.words == words ? "equal" : "differs"));
            return;
        }
    }
}

}  // namespace vline
