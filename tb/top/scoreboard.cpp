// ===========================================================================
// scoreboard.cpp : comparison of the card against the reference model
// ===========================================================================
#include "scoreboard.h"

#include <algorithm>

namespace bench {

namespace {

enum Kind { admission_kind, commit_kind, grant_kind, head_kind, command_kind, stop_kind };

const char* const cause_names[] = {"accepted", "policer drop", "buffer drop", "disabled"};

// A head update or re-time reaches hd_valid this many cycles after its
// issue cycle.
constexpr uint64_t kHeadLatency = 10;
// Issue of an admission to its result at the engine's outputs
constexpr uint64_t kAdmissionLatency = 10;

// A re-time waits in the scheduler's head FIFO (16 entries, one taken every
// three cycles) and its release pipeline, and a grant within this many
// cycles of it may still take the entry it replaces (datasheet section 4.7).
constexpr uint64_t kRetimeCrossing = 128;

// (L + 20) x T(k) in whole cycles, rounded down, with
// T(k) = floor(2^20 x 500 x (1 + 10^-5) / k) and T(0) = T(1)
int64_t frame_time(int length, int step)
{
    const uint64_t divisor = 100000ull * uint64_t(step < 1 ? 1 : step);
    const uint64_t per_byte = (uint64_t(500) << 20) * 100001ull / divisor;
    return int64_t((uint64_t(length + 20) * per_byte) >> 20);
}

std::string flow_name(int flow)
{
    return "flow " + std::to_string(flow);
}

}  // namespace

Scoreboard::Scoreboard(Report& report) : report_(report) {}

void Scoreboard::set_untagged(uint64_t time, int port, uint16_t entry)
{
    untagged_[size_t(port)] = entry;
    table_written_ = time;
}

void Scoreboard::set_vlan(uint64_t time, int port, int vid, uint16_t entry)
{
    vlan_[size_t(port)][size_t(vid)] = entry;
    table_written_ = time;
}

void Scoreboard::set_dscp(uint64_t time, int map, int dscp, uint16_t entry)
{
    dscp_[size_t(map)][size_t(dscp)] = entry;
    table_written_ = time;
}

void Scoreboard::set_route(int flow, bool enable, int port)
{
    routes_[size_t(flow)] = {enable, port};
}

uint64_t Scoreboard::absolute(uint64_t cycle, uint32_t time) const
{
    return uint64_t(int64_t(cycle) + int32_t(time - uint32_t(cycle)));
}

// ---------------------------------------------------------------------------
// Classifier as the host programmed it
// ---------------------------------------------------------------------------
int Scoreboard::classify(int port, const std::vector<uint8_t>& bytes) const
{
    const bool tagged = bytes.size() >= 16 && bytes[12] == 0x81 && bytes[13] == 0x00;
    const uint16_t entry = tagged
        ? vlan_[size_t(port)][size_t(((bytes[14] & 0x0F) << 8) | bytes[15])]
        : untagged_[size_t(port)];
    if ((entry & 0x8000) == 0)
        return -1;
    if ((entry & 0x4000) == 0)
        return entry & 0x3FF;

    const size_t type = tagged ? 16 : 12;
    int dscp = 0;
    if (bytes.size() >= type + 4 && bytes[type] == 0x08 && bytes[type + 1] == 0x00)
        dscp = bytes[type + 3] >> 2;
    else if (bytes.size() >= type + 4 && bytes[type] == 0x86 && bytes[type + 1] == 0xDD)
        dscp = (((bytes[type + 2] & 0x0F) << 4) | (bytes[type + 3] >> 4)) >> 2;
    const uint16_t mapped = dscp_[size_t(entry & 0xF)][size_t(dscp)];
    return (mapped & 0x8000) ? (mapped & 0x3FF) : -1;
}

// ---------------------------------------------------------------------------
// Add direction
// ---------------------------------------------------------------------------
void Scoreboard::ingress_start(int port, const std::vector<uint8_t>& bytes, LineError error,
                               bool receiver_in_reset, uint64_t time)
{
    if (receiver_in_reset || error != LineError::none)
        return;
    received[size_t(port)] += 1;
    Ingress frame;
    frame.bytes = bytes;
    frame.flow = classify(port, bytes);
    frame.end = time + uint64_t(8 + bytes.size()) * kCycle;
    ingress_[size_t(port)].push_back(frame);
}

void Scoreboard::ingress_tick(uint64_t time)
{
    for (auto& queue : ingress_)
        for (Ingress& frame : queue) {
            if (frame.end > time)
                break;
            if (frame.flow_end == -2)
                frame.flow_end = classify(int(&queue - &ingress_[0]), frame.bytes);
        }
}

// The ingress unit looks a frame up soon after it is complete. A table
// written within 20 us of the frame's end may or may not have been seen.
bool Scoreboard::classified_as(int port, const Ingress& frame, int flow) const
{
    const int at_end = frame.flow_end == -2 ? classify(port, frame.bytes) : frame.flow_end;
    if (at_end == flow)
        return true;
    return table_written_ >= frame.end && table_written_ < frame.end + 20 * kUs &&
           classify(port, frame.bytes) == flow;
}

void Scoreboard::admission_request(uint64_t cycle, int flow, int length, int port)
{
    auto& queue = ingress_[size_t(port)];
    auto matches = [&](const Ingress& frame, int wanted) {
        return classified_as(port, frame, wanted);
    };

    Request request;
    request.flow = flow;
    request.length = length;
    request.port = port;
    requested[size_t(port)] += 1;
    while (!queue.empty()) {
        const Ingress frame = queue.front();
        if (matches(frame, flow) && int(frame.bytes.size()) == length) {
            queue.pop_front();
            request.bytes = frame.bytes;
            request.known = true;
            request.doubtful = frame.maybe;
            history_[size_t(port)].push_back(frame);
            if (history_[size_t(port)].size() > 64)
                history_[size_t(port)].pop_front();
            break;
        }
        if (!matches(frame, -1) && !frame.maybe && !lossy_[size_t(port)]) {
            report_.fail(cycle * kCycle,
                         "admission from port " + std::to_string(port) + " of " + flow_name(flow) +
                             ", " + std::to_string(length) + " bytes, expected " +
                             flow_name(frame.flow) + ", " + std::to_string(frame.bytes.size()) +
                             " bytes");
            break;
        }
        queue.pop_front();
    }
    if (!request.known && !report_.failed() && !lossy_[size_t(port)])
        report_.fail(cycle * kCycle, "admission of " + flow_name(flow) + " from port " +
                                         std::to_string(port) + " with no frame received");
    requests_.push_back(request);
}

void Scoreboard::admission_done(uint64_t cycle, uint32_t time, int cause, uint32_t address,
                                uint32_t base, uint32_t last)
{
    if (requests_.empty()) {
        report_.fail(cycle * kCycle, "admission result without a request");
        return;
    }
    const Request request = requests_.front();
    requests_.pop_front();
    admissions += 1;

    // The ring space is reserved at once, so writes can be checked.
    if (cause == 0) {
        accepted += 1;
        Expected expected;
        expected.bytes = request.bytes;
        expected.sequence = sequence_[size_t(request.flow)];
        expected.flow = request.flow;
        expected.id = next_id_++;
        expected.admitted = cycle;
        expected.port = request.port;
        expected.doubtful = request.doubtful;
        sequence_[size_t(request.flow)] =
            (sequence_[size_t(request.flow)] + 1) & mapper::kSequenceMask;
        line_[size_t(request.flow)].push_back(expected);
        waiting_[size_t(request.flow)].push_back(expected.id);

        Reservation reservation;
        reservation.start = address;
        reservation.words = uint32_t(1 + (request.length + 7) / 8);
        reservation.base = base;
        reservation.last = last;
        reservation.flow = request.flow;
        reservation.id = expected.id;
        reservations_[size_t(request.flow)].push_back(reservation);
    }

    // The result arrives 10 cycles after the issue, behind commits and
    // grants taken since, so it goes in issue order among held events.
    last_cycle_ = std::max(last_cycle_, cycle);
    Event event;
    event.cycle = absolute(cycle, time);
    event.kind = admission_kind;
    event.flow = request.flow;
    event.value = cause;
    event.a = time;
    event.b = uint32_t(request.length);
    auto place = std::find_if(events_.begin(), events_.end(),
                              [&](const Event& other) { return other.cycle > event.cycle; });
    events_.insert(place, event);
    run_events();
}

void Scoreboard::commit(uint64_t cycle, int flow)
{
    auto& open = reservations_[size_t(flow)];
    if (!open.empty())
        open.pop_front();
    last_cycle_ = std::max(last_cycle_, cycle);
    Event event;
    event.cycle = cycle;
    event.kind = commit_kind;
    event.flow = flow;
    events_.push_back(event);
    run_events();
}

void Scoreboard::grant(uint64_t cycle, int flow, uint32_t granted)
{
    // A grant that crossed a re-time sends the frame with its earlier D.
    if (!waiting_[size_t(flow)].empty()) {
        for (Expected& entry : line_[size_t(flow)])
            if (entry.id == waiting_[size_t(flow)].front() && entry.retimed &&
                cycle <= entry.retimed_at + kRetimeCrossing &&
                ((entry.deadline ^ granted) & 0xFFFFFF) != 0 &&
                ((entry.previous ^ granted) & 0xFFFFFF) == 0)
                entry.deadline = entry.previous;
        waiting_[size_t(flow)].pop_front();
    }
    last_cycle_ = std::max(last_cycle_, cycle);
    Event event;
    event.cycle = cycle;
    event.kind = grant_kind;
    event.flow = flow;
    events_.push_back(event);
    run_events();
}

void Scoreboard::head(uint64_t cycle, int flow, uint32_t release, uint32_t deadline, int length,
                      bool remove)
{
    // The head is the oldest frame of the flow not yet granted.
    if (!remove && !waiting_[size_t(flow)].empty())
        for (Expected& entry : line_[size_t(flow)])
            if (entry.id == waiting_[size_t(flow)].front()) {
                entry.retimed = entry.timed;
                entry.previous = entry.deadline;
                entry.retimed_at = cycle;
                entry.timed = true;
                entry.deadline = deadline;
            }
    last_cycle_ = std::max(last_cycle_, cycle);
    Event event;
    event.cycle = cycle;
    event.kind = remove ? stop_kind : head_kind;
    event.flow = flow;
    event.a = release;
    event.b = deadline;
    event.value = length;
    events_.push_back(event);
    run_events();
}

void Scoreboard::flow_command(uint32_t issue, int code, int flow,
                              const mapper::FlowConfig& config, int refusal)
{
    Event event;
    event.cycle = absolute(last_cycle_, issue);
    event.kind = command_kind;
    event.flow = flow;
    event.value = refusal;
    event.a = uint32_t(code);
    event.config = config;

    // Commands arrive late, so they go in issue order among held events.
    auto place = std::find_if(events_.begin(), events_.end(),
                              [&](const Event& other) { return other.cycle > event.cycle; });
    events_.insert(place, event);
    run_events();
}

void Scoreboard::run_events(bool drain)
{
    // Keep each event until every admission issued before it has arrived.
    while (!events_.empty() && events_.front().cycle < hold_from_ &&
           (drain || events_.front().cycle + kAdmissionLatency <= last_cycle_)) {
        const Event event = events_.front();
        events_.pop_front();
        process(event);
    }
}

void Scoreboard::flush(uint64_t cycle, uint64_t time)
{
    last_cycle_ = std::max(last_cycle_, cycle);
    run_events();
    check_early(time, false);
}

// The words written for an admitted frame show which received frame it is.
// A binding by flow and length can be wrong after a table write, and is
// corrected here; frames passed over in the port's queue were discarded.
void Scoreboard::frame_write(uint64_t cycle, int flow, uint64_t first, uint64_t second)
{
    auto& line = line_[size_t(flow)];
    auto entry = std::find_if(line.begin(), line.end(),
                              [](const Expected& item) { return !item.identified; });
    if (entry == line.end())
        return;
    entry->identified = true;
    if (doubtful_flow_[size_t(flow)] || entry->doubtful)
        return;

    auto same = [&](const Ingress& frame) {
        if (frame.claimed || frame.bytes.size() < 16)
            return false;
        uint64_t low = 0;
        uint64_t high = 0;
        for (int index = 0; index < 8; ++index) {
            low |= uint64_t(frame.bytes[size_t(index)]) << (8 * index);
            high |= uint64_t(frame.bytes[size_t(8 + index)]) << (8 * index);
        }
        return low == first && high == second;
    };

    for (Ingress& frame : history_[size_t(entry->port)])
        if (same(frame)) {
            frame.claimed = true;
            entry->bytes = frame.bytes;
            return;
        }
    auto& queue = ingress_[size_t(entry->port)];
    auto found = std::find_if(queue.begin(), queue.end(), same);
    if (found == queue.end()) {
        report_.fail(cycle * kCycle, "data written for " + flow_name(flow) +
                                         " matches no frame received on port " +
                                         std::to_string(entry->port));
        return;
    }
    entry->bytes = found->bytes;
    queue.erase(queue.begin(), found + 1);
}

// ---------------------------------------------------------------------------
// Model steps, in issue order
// ---------------------------------------------------------------------------
void Scoreboard::process(const Event& event)
{
    const uint64_t when = event.cycle * kCycle;
    last_cycle_ = std::max(last_cycle_, event.cycle);
    mapper::HeadTiming head;

    switch (event.kind) {
    case admission_kind: {
        const uint64_t time = absolute(event.cycle, event.a);
        const mapper::Room room = event.value == 2 ? mapper::Room::full : mapper::Room::free;
        const mapper::Cause cause = model_.admit(time, event.flow, int(event.b), 0, room);
        if (int(cause) != event.value)
            report_.fail(when, "policer decision for " + flow_name(event.flow) + " at A = " +
                                   std::to_string(event.a) + ": card " +
                                   cause_names[event.value & 3] + ", model " +
                                   cause_names[int(cause) & 3]);
        break;
    }
    case commit_kind:
        model_.commit(event.cycle, event.flow, &head);
        break;
    case grant_kind:
        // A grant can cross the stop of its flow on the way.
        if (!model_.grant(event.cycle, event.flow, nullptr, &head) &&
            !doubtful_flow_[size_t(event.flow)])
            report_.fail(when, "grant of " + flow_name(event.flow) + " without a head in the model");
        break;
    case stop_kind:
        model_.stop(event.cycle, event.flow, nullptr);
        doubtful_flow_[size_t(event.flow)] = true;
        stopped_at_[size_t(event.flow)] = event.cycle;
        heads_[size_t(event.flow)] = mapper::HeadTiming();
        break;
    case head_kind: {
        check_rate_write(event);
        const mapper::HeadTiming& expected = heads_[size_t(event.flow)];
        // The fill that stops a flow is seen when it is taken, and a head
        // update issued before the fill can still leave the engine after it.
        const bool in_flight = doubtful_flow_[size_t(event.flow)] &&
                               event.cycle <= stopped_at_[size_t(event.flow)] + 16;
        if (!expected.valid && in_flight)
            break;
        heads_checked += 1;
        if (!expected.valid) {
            report_.fail(when, "head update of " + flow_name(event.flow) + " the model did not make");
        } else if (expected.release != event.a || expected.deadline != event.b ||
                   expected.length != event.value) {
            report_.fail(when, "head of " + flow_name(event.flow) + ": card R " +
                                   std::to_string(event.a) + " D " + std::to_string(event.b) +
                                   ", model R " + std::to_string(expected.release) + " D " +
                                   std::to_string(expected.deadline));
        }
        heads_[size_t(event.flow)].valid = false;
        break;
    }
    case command_kind: {
        mapper::Refusal refusal = mapper::Refusal::none;
        if (event.a == 2)
            refusal = model_.configure(event.cycle, event.flow, event.config, &head);
        else if (event.a == 3)
            refusal = model_.write_rate(event.cycle, event.flow, event.config.step, &head);
        else if (event.a == 4)
            refusal = model_.clear_stop(event.cycle, event.flow);
        if (event.value == 0 && event.a == 3)
            rate_writes_[size_t(event.flow)] = RateWrite{true, event.cycle, event.config.step};
        else if (event.value == 0)
            rate_writes_[size_t(event.flow)].valid = false;
        if (int(refusal) != event.value)
            report_.fail(when, "flow command " + std::to_string(event.a) + " on " +
                                   flow_name(event.flow) + ": card refusal " +
                                   std::to_string(event.value) + ", model " +
                                   std::to_string(int(refusal)));
        // After a clear, checks resume from the next frame the card sends.
        if (event.a == 4 && refusal == mapper::Refusal::none &&
            doubtful_flow_[size_t(event.flow)]) {
            doubtful_flow_[size_t(event.flow)] = false;
            auto& line = line_[size_t(event.flow)];
            int sequence = (sent_sequence_[size_t(event.flow)] + 1) & mapper::kSequenceMask;
            line.erase(std::remove_if(line.begin(), line.end(),
                                      [&](const Expected& entry) {
                                          return entry.admitted < event.cycle;
                                      }),
                       line.end());
            for (Expected& entry : line) {
                entry.sequence = sequence;
                sequence = (sequence + 1) & mapper::kSequenceMask;
            }
            sequence_[size_t(event.flow)] = sequence;
        }
        break;
    }
    }

    if (head.valid && !head.remove)
        heads_[size_t(head.flow)] = head;
}

// A rate write sets F to its issue cycle, so every head issued after it has
// E no earlier than the write and D at least (L + 20) x T(k) after it
// (datasheet section 4.7). This holds without the reference model.
void Scoreboard::check_rate_write(const Event& event)
{
    const RateWrite& write = rate_writes_[size_t(event.flow)];
    if (!write.valid || event.cycle <= write.cycle + kHeadLatency)
        return;
    heads_after_rate_writes += 1;
    const int64_t after = int32_t(event.b - uint32_t(write.cycle));
    const int64_t least = frame_time(event.value, write.step);
    if (after < least)
        report_.fail(event.cycle * kCycle,
                     "head of " + flow_name(event.flow) + " issued in cycle " +
                         std::to_string(event.cycle - kHeadLatency) + ", after the rate write to k = " +
                         std::to_string(write.step) + " issued in cycle " +
                         std::to_string(write.cycle) + ": D " + std::to_string(event.b) + " is " +
                         std::to_string(after) + " cycles after the write, less than (L + 20) x T(k) = " +
                         std::to_string(least) + " for L = " + std::to_string(event.value));
}

// ---------------------------------------------------------------------------
// SRAM writes against open reservations
// ---------------------------------------------------------------------------
bool Scoreboard::contains(const Reservation& reservation, uint32_t address, bool* descriptor) const
{
    if (address < reservation.base || address > reservation.last)
        return false;
    const uint32_t size = reservation.last - reservation.base + 1;
    const uint32_t offset = address >= reservation.start ? address - reservation.start
                                                         : address + size - reservation.start;
    if (offset >= reservation.words)
        return false;
    if (descriptor)
        *descriptor = offset == 0;
    return true;
}

bool Scoreboard::write_allowed(uint32_t address, bool* descriptor, uint64_t time) const
{
    for (const auto& flow : reservations_)
        for (const Reservation& reservation : flow)
            if (contains(reservation, address, descriptor))
                return true;
    if (time <= stale_until_)
        for (const Reservation& reservation : stale_reservations_)
            if (contains(reservation, address, descriptor))
                return true;
    return false;
}

void Scoreboard::sram_error(uint32_t address, bool descriptor, int bits)
{
    if (bits < 2)
        return;
    for (const auto& flow : reservations_) {
        for (const Reservation& reservation : flow) {
            if (!contains(reservation, address, nullptr))
                continue;
            if (descriptor) {
                doubtful_flow_[size_t(reservation.flow)] = true;
                return;
            }
            for (Expected& entry : line_[size_t(reservation.flow)])
                if (entry.id == reservation.id)
                    entry.errored = true;
            return;
        }
    }
}

// ---------------------------------------------------------------------------
// Line output and drop-direction output
// ---------------------------------------------------------------------------
void Scoreboard::line_frame(const mapper::DropFrame& frame, uint64_t time, uint64_t cycle,
                            uint64_t early)
{
    line_frames_checked += 1;
    if (!line_[size_t(frame.flow)].empty() && line_[size_t(frame.flow)].front().timed) {
        const uint64_t allowance = line_[size_t(frame.flow)].front().allowance;
        const int64_t deadline = int64_t(absolute(cycle, line_[size_t(frame.flow)].front().deadline));
        const int64_t late = int64_t(cycle) - deadline - int64_t(allowance);
        waited_for_sram += allowance != 0;
        worst_lateness = std::max(worst_lateness, late);
        worst_pin_lateness = std::max(worst_pin_lateness, late - int64_t(early));
        if (record)
            std::fprintf(record, "line %llu %d %d %lld %lld %llu\n",
                         (unsigned long long)(time / kPs), frame.flow,
                         routes_[size_t(frame.flow)].second, (long long)late,
                         (long long)(late - int64_t(early)), (unsigned long long)deadline);
    }
    check_stamp(frame, time);
    sent_sequence_[size_t(frame.flow)] = frame.sequence;
    auto& expected = line_[size_t(frame.flow)];
    if (doubtful_flow_[size_t(frame.flow)]) {
        if (!expected.empty())
            expected.pop_front();
    } else if (expected.empty()) {
        // The framer reports a line frame up to 8 us after it left, so frames
        // sent before a core reset can still arrive after it.
        if (core_reset_seen_ && time < core_reset_time_ + 40 * kUs) {
            lost_in_faults += 1;
            return;
        }
        report_.fail(time, "line frame of " + flow_name(frame.flow) + " sequence " +
                               std::to_string(frame.sequence) + " not admitted");
        return;
    } else {
        const Expected head = expected.front();
        expected.pop_front();
        const std::vector<uint8_t> bytes = mapper::drop_bytes(head.bytes, head.errored);
        if (frame.sequence != head.sequence)
            report_.fail(time, "line frame of " + flow_name(frame.flow) + ": sequence " +
                                   std::to_string(frame.sequence) + ", expected " +
                                   std::to_string(head.sequence));
        else if (frame.errored != head.errored)
            report_.fail(time, "line frame of " + flow_name(frame.flow) + " sequence " +
                                   std::to_string(frame.sequence) + ": errored flag " +
                                   std::to_string(frame.errored));
        else if (!head.doubtful && !head.errored && frame.bytes != bytes)
            report_.fail(time, "line frame of " + flow_name(frame.flow) + " sequence " +
                                   std::to_string(frame.sequence) + ": contents differ");
        else if ((head.doubtful || head.errored) && frame.length != int(head.bytes.size()))
            report_.fail(time, "line frame of " + flow_name(frame.flow) + ": length differs");
    }

    const auto& route = routes_[size_t(frame.flow)];
    if (route.first) {
        Expected drop;
        drop.bytes = frame.bytes;
        drop.flow = frame.flow;
        drop.line_time = time;
        drop_[size_t(route.second)].push_back(drop);
        check_early(time, false);
    }
}

void Scoreboard::header_taken(uint64_t cycle, uint64_t word)
{
    takes_.push_back(Take{word, cycle + 1, core_resets_});
    if (takes_.size() > 4096)
        takes_.pop_front();
}

// The header's departure Ts is its take cycle plus one. The stamp must be
// floor((D - Ts) / 4) with D from the head update the frame was granted
// from, and Ts must agree with the header's position on the line,
// C0 + 1,000 n + 8 + floor(64 w / 20), for one C0 between core resets.
void Scoreboard::check_stamp(const mapper::DropFrame& frame, uint64_t time)
{
    mapper::Header header;
    header.flow = frame.flow;
    header.length = frame.length;
    header.sequence = frame.sequence;
    header.errored = frame.errored;
    header.stamp = frame.stamp;
    const uint64_t word = mapper::make_header(header);
    const std::string name = "header of " + flow_name(frame.flow) + " sequence " +
                             std::to_string(frame.sequence);

    auto take = std::find_if(takes_.begin(), takes_.end(),
                             [word](const Take& entry) { return entry.word == word; });
    if (take == takes_.end()) {
        report_.fail(time, name + " on the line was never taken by the line transmitter");
        return;
    }

    // Headers taken before a core reset may never reach the capture, and
    // so may those taken before it first found the line frame.
    for (auto skipped = takes_.begin(); skipped != take; ++skipped)
        if (skipped->epoch == take->epoch && take->epoch == matched_epoch_) {
            report_.fail(time, "a header taken at Ts = " + std::to_string(skipped->departure) +
                                   " was not seen on the line");
            return;
        }
    const Take found = *take;
    takes_.erase(takes_.begin(), take + 1);
    matched_epoch_ = found.epoch;

    const uint64_t position = mapper::header_departure(uint64_t(mapper::kLineFrameWords) *
                                                           frame.line_frame,
                                                       frame.header_word);
    if (origin_epoch_ != found.epoch) {
        origin_epoch_ = found.epoch;
        origin_ = found.departure - position;
    } else if (found.departure - position != origin_) {
        report_.fail(time, name + " taken for Ts = " + std::to_string(found.departure) +
                               ", its position on the line (line frame " +
                               std::to_string(frame.line_frame) + ", word " +
                               std::to_string(frame.header_word) + ") gives " +
                               std::to_string(origin_ + position));
        return;
    }

    const auto& expected = line_[size_t(frame.flow)];
    if (expected.empty() || !expected.front().timed || doubtful_flow_[size_t(frame.flow)])
        return;
    const uint32_t deadline = expected.front().deadline;
    const int stamp = mapper::stamp_code(deadline, found.departure);
    stamps_checked += 1;
    if (stamp != frame.stamp)
        report_.fail(time, name + ": stamp " + std::to_string(frame.stamp) + ", expected " +
                               std::to_string(stamp) + " for D = " + std::to_string(deadline) +
                               " and Ts = " + std::to_string(found.departure));
}

void Scoreboard::far_frame(const mapper::DropFrame& frame, uint64_t time)
{
    const auto& route = routes_[size_t(frame.flow)];
    if (!route.first)
        return;
    Expected drop;
    drop.bytes = frame.bytes;
    drop.flow = frame.flow;
    drop.line_time = time;
    drop_[size_t(route.second)].push_back(drop);
    if (record)
        std::fprintf(record, "far %llu %d %d\n", (unsigned long long)(time / kPs), frame.flow,
                     frame.length);
    check_early(time, false);
}

void Scoreboard::drop_frame(int port, const std::vector<uint8_t>& bytes, uint64_t time)
{
    drop_frames_checked += 1;
    if (!early_[size_t(port)].empty() || !match_drop(port, bytes, time))
        early_[size_t(port)].push_back(Early{bytes, time});
}

bool Scoreboard::match_drop(int port, const std::vector<uint8_t>& bytes, uint64_t time)
{
    auto& expected = drop_[size_t(port)];
    auto found = std::find_if(expected.begin(), expected.end(),
                              [&](const Expected& entry) { return entry.bytes == bytes; });
    if (found == expected.end())
        return false;

    // Earlier frames of the same flow may only be missing after a line fault.
    // An erase moves the entries of the deque, so they are counted by index.
    size_t at = size_t(found - expected.begin());
    const int flow = found->flow;
    for (size_t index = 0; index < at;) {
        const Expected& entry = expected[index];
        if (entry.flow != flow) {
            ++index;
            continue;
        }
        bool lossy = false;
        for (const auto& window : loss_windows_)
            lossy = lossy || (entry.line_time >= window.first && entry.line_time <= window.second);
        if (!lossy) {
            report_.fail(time, "port " + std::to_string(port) + ": frame of " +
                                   flow_name(entry.flow) + " missing or out of order");
            return true;
        }
        lost_in_faults += 1;
        expected.erase(expected.begin() + long(index));
        at -= 1;
    }
    const auto matched = expected.begin() + long(at);
    if (record)
        std::fprintf(record, "drop %llu %d %d %zu\n", (unsigned long long)(time / kPs), port,
                     matched->flow, bytes.size());
    expected.erase(matched);
    return true;
}

void Scoreboard::check_early(uint64_t time, bool final)
{
    for (int port = 0; port < 4; ++port) {
        auto& early = early_[size_t(port)];
        while (!early.empty()) {
            // A core reset ends the frame in progress short.
            const bool cut = core_reset_seen_ && early.front().time >= core_reset_time_ &&
                             early.front().time < core_reset_time_ + 40 * kUs;
            if (!match_drop(port, early.front().bytes, early.front().time) && !cut)
                break;
            if (cut)
                lost_in_faults += 1;
            early.pop_front();
        }
        if (!early.empty() && (final || time > early.front().time + 40 * kUs))
            report_.fail(early.front().time,
                         "port " + std::to_string(port) + " sent a frame of " +
                             std::to_string(early.front().bytes.size()) +
                             " bytes that was not expected");
    }
}

// ---------------------------------------------------------------------------
// Resets and faults
// ---------------------------------------------------------------------------
void Scoreboard::core_reset(uint64_t time)
{
    hold_from_ = kNoEvent;
    run_events(true);
    model_ = mapper::FlowTable();
    std::fill(untagged_.begin(), untagged_.end(), 0);
    for (auto& table : vlan_)
        std::fill(table.begin(), table.end(), 0);
    for (auto& table : dscp_)
        std::fill(table.begin(), table.end(), 0);
    std::fill(routes_.begin(), routes_.end(), std::make_pair(false, 0));
    for (auto& queue : ingress_)
        queue.clear();
    for (auto& queue : history_)
        queue.clear();
    std::fill(received.begin(), received.end(), 0);
    std::fill(requested.begin(), requested.end(), 0);
    requests_.clear();
    for (auto& queue : line_)
        queue.clear();
    std::fill(sequence_.begin(), sequence_.end(), 0);
    std::fill(sent_sequence_.begin(), sent_sequence_.end(), -1);
    std::fill(doubtful_flow_.begin(), doubtful_flow_.end(), false);
    stale_reservations_.clear();
    for (auto& queue : waiting_)
        queue.clear();
    for (auto& queue : reservations_) {
        stale_reservations_.insert(stale_reservations_.end(), queue.begin(), queue.end());
        queue.clear();
    }
    stale_until_ = time + 200 * kNs;
    for (auto& queue : drop_) {
        lost_in_faults += long(queue.size());
        queue.clear();
    }
    for (auto& queue : early_)
        queue.clear();
    std::fill(heads_.begin(), heads_.end(), mapper::HeadTiming());
    std::fill(rate_writes_.begin(), rate_writes_.end(), RateWrite());
    loss_windows_.emplace_back(time > 40 * kUs ? time - 40 * kUs : 0, time + 40 * kUs);
    core_reset_time_ = time;
    core_reset_seen_ = true;
    core_resets_ += 1;
}

void Scoreboard::receiver_reset(int port, uint64_t time)
{
    (void)time;

    // The frames in the port's FIFO are lost, except one whose status word
    // the ingress unit may already hold: it can still be admitted, with its
    // data completed with zero words.
    auto& queue = ingress_[size_t(port)];
    if (!queue.empty()) {
        Ingress front = queue.front();
        front.maybe = true;
        queue.clear();
        queue.push_back(front);
    }
    for (Request& request : requests_)
        if (request.port == port)
            request.doubtful = true;

    // A frame being streamed from the port's FIFO is completed with zeros.
    for (auto& flow : reservations_)
        for (const Reservation& reservation : flow)
            for (Expected& entry : line_[size_t(reservation.flow)])
                if (entry.id == reservation.id && entry.port == port)
                    entry.doubtful = true;
}

void Scoreboard::sram_reset(uint64_t time)
{
    (void)time;
    for (int flow = 0; flow < 1024; ++flow)
        if (!line_[size_t(flow)].empty() || !reservations_[size_t(flow)].empty())
            doubtful_flow_[size_t(flow)] = true;
}

void Scoreboard::sram_release(uint64_t length)
{
    for (auto& flow : line_)
        for (Expected& entry : flow)
            entry.allowance = std::max(entry.allowance, length);
}

void Scoreboard::line_loss(uint64_t from, uint64_t until)
{
    loss_windows_.emplace_back(from, until);
}

// ---------------------------------------------------------------------------
// End of a case
// ---------------------------------------------------------------------------
bool Scoreboard::drained() const
{
    for (int flow = 0; flow < 1024; ++flow)
        if (!doubtful_flow_[size_t(flow)] && !line_[size_t(flow)].empty())
            return false;
    for (const auto& queue : drop_)
        if (!queue.empty())
            return false;
    for (const auto& queue : early_)
        if (!queue.empty())
            return false;
    return requests_.empty();
}

void Scoreboard::finish(uint64_t time)
{
    hold_from_ = kNoEvent;
    run_events(true);
    check_early(time, true);
    for (int flow = 0; flow < 1024; ++flow)
        if (!doubtful_flow_[size_t(flow)] && !line_[size_t(flow)].empty())
            report_.fail(time, std::to_string(line_[size_t(flow)].size()) + " admitted frames of " +
                                   flow_name(flow) + " never sent on the line");
    for (int port = 0; port < 4; ++port) {
        for (const Expected& entry : drop_[size_t(port)]) {
            bool lossy = false;
            for (const auto& window : loss_windows_)
                lossy = lossy || (entry.line_time >= window.first && entry.line_time <= window.second);
            if (!lossy)
                report_.fail(time, "frame of " + flow_name(entry.flow) + " never sent by port " +
                                       std::to_string(port));
            else
                lost_in_faults += 1;
        }
    }
    if (!requests_.empty())
        report_.fail(time, "admission requests without a result");
    for (int port = 0; port < 4; ++port)
        for (const Ingress& frame : ingress_[size_t(port)])
            if (!classified_as(port, frame, -1) && !frame.maybe && !lossy_[size_t(port)]) {
                report_.fail(time, "frame received on port " + std::to_string(port) +
                                       " for " + flow_name(frame.flow) + " never admitted");
                return;
            }
}

}  // namespace bench
