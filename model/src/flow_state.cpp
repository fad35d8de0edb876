// ===========================================================================
// flow_state.cpp : flow records, policer and head timing
// ===========================================================================
#include "flow_state.h"

#include <algorithm>
#include <stdexcept>

namespace mapper {

const char* cause_name(Cause cause)
{
    switch (cause) {
    case Cause::accepted: return "accepted";
    case Cause::policer:  return "policer";
    case Cause::buffer:   return "buffer";
    case Cause::disabled: return "disabled";
    }
    return "?";
}

static bool later(uint32_t a, uint32_t b)
{
    return int32_t(a - b) > 0;
}

FlowTable::FlowTable() : flows_(kFlows)
{
    for (int flow = 0; flow < kFlows; ++flow)
        flows_[flow].next_refill = uint64_t(2 * flow);
}

// ---------------------------------------------------------------------------
// Refill sweep
// ---------------------------------------------------------------------------
void FlowTable::catch_up(int flow, uint64_t now)
{
    FlowRecord& record = flows_[flow];
    const uint64_t increment = refill_increment(record.config.step);
    const uint64_t cap = uint64_t(record.config.burst) << kLevelFraction;

    while (record.next_refill <= now) {
        const uint32_t time = uint32_t(record.next_refill);

        if (increment != 0)
            record.level = std::min(cap, record.level + increment);

        const uint32_t finish = uint32_t(record.finish >> kTimeFraction);
        bool stale = int32_t(time - finish) > int32_t(kStaleLimit);
#ifdef PLANT_ERROR_STALE
        stale = false;
#endif
        if (stale)
            record.finish = uint64_t(uint32_t(time - kStaleLimit)) << kTimeFraction;

        // Once the level sits at the cap and F is held at its limit, every
        // further refill repeats the same result, so jump to the last one.
        const bool level_settled = increment == 0 || record.level == cap;
        if (stale && level_settled && record.next_refill + kSweepCycles <= now) {
            const uint64_t remaining = (now - record.next_refill) / kSweepCycles;
            record.next_refill += remaining * kSweepCycles;
            record.finish = uint64_t(uint32_t(uint32_t(record.next_refill) - kStaleLimit))
                            << kTimeFraction;
        }
        record.next_refill += kSweepCycles;
    }
}

// ---------------------------------------------------------------------------
// Host commands
// ---------------------------------------------------------------------------
bool FlowTable::live(int flow) const
{
    const FlowRecord& record = flows_[size_t(flow)];
    return !record.committed.empty() || record.pending != 0 || record.head != kHeadNone;
}

int FlowTable::line_rate() const
{
    int sum = 0;
    for (int rate : port_rate_)
        sum += rate;
    return sum;
}

// Port and line sums with the flow moved to (port, step)
bool FlowTable::fits(int flow, int port, int step) const
{
    const FlowConfig& old = flows_[size_t(flow)].config;
    const int port_sum = port_rate_[size_t(port)] - (old.port == port ? old.step : 0) + step;
    const int line_sum = line_rate() - old.step + step;
    return port_sum <= kMaxStep && line_sum <= kMaxLineSteps;
}

// Rate-write rule: F restarts at the write, and a waiting head is re-timed
// from it. Keeping F at a head's E would give a head that waited longer
// than its new frame time a deadline before the write.
void FlowTable::retime(uint64_t now, int flow, HeadTiming* head)
{
    FlowRecord& record = flows_[size_t(flow)];
    record.finish = uint64_t(uint32_t(now)) << kTimeFraction;
    if (record.head == kHeadWaiting)
        head_update(flow, head);
}

Refusal FlowTable::configure(uint64_t now, int flow, const FlowConfig& config, HeadTiming* head)
{
    if (head)
        head->valid = false;
    catch_up(flow, now);
    FlowRecord& record = flows_[size_t(flow)];
    const FlowConfig old = record.config;

    if (config.step < 0 || config.step > kMaxStep || config.port < 0 || config.port >= kPorts)
        return Refusal::range;
    const bool moved = config.port != old.port || config.step != old.step ||
                       config.base != old.base || config.size != old.size;
    if (moved && live(flow))
        return Refusal::live;
    if (!fits(flow, config.port, config.step))
        return Refusal::overbooked;

    port_rate_[size_t(old.port)] -= old.step;
    port_rate_[size_t(config.port)] += config.step;
    record.config = config;
    record.config.burst = std::min<uint32_t>(config.burst, (1u << 20) - 1);
    record.config.burst = std::max(record.config.burst, minimum_burst(config.step));
    if (!live(flow))
        record.used = 0;

    // Enabling sets a full bucket, any other write caps the level.
    const uint64_t cap = uint64_t(record.config.burst) << kLevelFraction;
    if (config.enable && !old.enable)
        record.level = cap;
    else
        record.level = std::min(record.level, cap);
    return Refusal::none;
}

Refusal FlowTable::write_rate(uint64_t now, int flow, int step, HeadTiming* head)
{
    if (head)
        head->valid = false;
    catch_up(flow, now);
    FlowRecord& record = flows_[size_t(flow)];

    if (step < 0 || step > kMaxStep)
        return Refusal::range;
    if (!fits(flow, record.config.port, step))
        return Refusal::overbooked;

    port_rate_[size_t(record.config.port)] += step - record.config.step;
    record.config.step = step;
    record.config.burst = std::max(record.config.burst, minimum_burst(step));
    retime(now, flow, head);
    return Refusal::none;
}

Refusal FlowTable::clear_stop(uint64_t now, int flow)
{
    catch_up(flow, now);
    FlowRecord& record = flows_[size_t(flow)];
    if (!record.committed.empty() || record.pending != 0)
        return Refusal::not_empty;
    record.stopped = false;
    record.used = 0;
    return Refusal::none;
}

void FlowTable::write_burst(uint64_t now, int flow, uint32_t burst)
{
    catch_up(flow, now);
    FlowRecord& record = flows_[size_t(flow)];
    burst = std::min<uint32_t>(burst, (1u << 20) - 1);
    record.config.burst = std::max(burst, minimum_burst(record.config.step));
}

void FlowTable::write_level(uint64_t now, int flow, uint64_t level_bytes)
{
    catch_up(flow, now);
    flows_[size_t(flow)].level = level_bytes << kLevelFraction;
}

// ---------------------------------------------------------------------------
// Admission
// ---------------------------------------------------------------------------
Cause FlowTable::admit(uint64_t now, int flow, int length, uint64_t tag, Room room)
{
    catch_up(flow, now);
    FlowRecord& record = flows_[flow];

    if (!record.config.enable || record.stopped)
        return Cause::disabled;

    const uint64_t charge = uint64_t(length + kLayerOneExtra) << kLevelFraction;
#ifdef PLANT_ERROR_POLICER
    if (record.config.step == 0 || record.level + (uint64_t(1) << kLevelFraction) < charge)
#else
    if (record.config.step == 0 || record.level < charge)
#endif
        return Cause::policer;

    const uint32_t words = uint32_t(stored_words(length));
    const uint32_t region = uint32_t(record.config.size) * 64;
    const size_t queued = record.committed.size() + record.admitted.size();
    const bool full = record.used + words > region || record.pending >= 255 || queued >= 65535;
    if (room == Room::full || (room == Room::counted && full))
        return Cause::buffer;

    record.level -= charge;
    record.used += words;
    record.pending += 1;
    record.admitted.push_back(QueuedFrame{length, uint32_t(now), tag});
    return Cause::accepted;
}

// ---------------------------------------------------------------------------
// Commit, grant and stop
// ---------------------------------------------------------------------------
void FlowTable::commit(uint64_t now, int flow, HeadTiming* head)
{
    catch_up(flow, now);
    FlowRecord& record = flows_[flow];
    if (head)
        head->valid = false;
    if (record.admitted.empty())
        throw std::logic_error("commit without a pending frame");

    const QueuedFrame frame = record.admitted.front();
    record.admitted.pop_front();
    record.pending -= 1;

    // A frame committed to a stopped flow is discarded and counted.
    if (record.stopped) {
        record.used -= uint32_t(stored_words(frame.length));
        record.discarded += 1;
        return;
    }
    record.committed.push_back(frame);

    if (record.head == kHeadNone)
        head_update(flow, head);
}

bool FlowTable::grant(uint64_t now, int flow, QueuedFrame* frame, HeadTiming* head)
{
    catch_up(flow, now);
    FlowRecord& record = flows_[flow];
    if (head)
        head->valid = false;
    if (record.head != kHeadWaiting || record.committed.empty())
        return false;

    if (frame)
        *frame = record.committed.front();
    record.used -= uint32_t(stored_words(record.committed.front().length));
    record.committed.pop_front();
    record.head = kHeadNone;

    if (!record.committed.empty())
        head_update(flow, head);
    return true;
}

void FlowTable::stop(uint64_t now, int flow, HeadTiming* head)
{
    catch_up(flow, now);
    FlowRecord& record = flows_[flow];
    record.stopped = true;
    for (const QueuedFrame& frame : record.committed)
        record.used -= uint32_t(stored_words(frame.length));
    record.discarded += long(record.committed.size());
    record.committed.clear();
    record.head = kHeadNone;
    if (head) {
        *head = HeadTiming();
        head->valid = true;
        head->remove = true;
        head->flow = flow;
        head->port = record.config.port;
    }
}

// ---------------------------------------------------------------------------
// Head update
// ---------------------------------------------------------------------------
void FlowTable::head_update(int flow, HeadTiming* head)
{
    FlowRecord& record = flows_[flow];
    const QueuedFrame& frame = record.committed.front();

    const uint32_t finish = uint32_t(record.finish >> kTimeFraction);
    const uint64_t eligible = later(frame.time, finish)
                                  ? uint64_t(frame.time) << kTimeFraction
                                  : record.finish;
    const uint64_t deadline =
        (eligible + deadline_increment(frame.length, record.config.step)) & kFinishMask;
    const uint64_t window = uint64_t(record.config.window) << (kGranuleShift + kTimeFraction);
    const uint64_t opening = (deadline - window) & kFinishMask;
    const uint64_t release =
        later(uint32_t(opening >> kTimeFraction), uint32_t(eligible >> kTimeFraction))
            ? opening
            : eligible;

    record.finish = deadline;
    record.eligible = uint32_t(eligible >> kTimeFraction);
    record.head = kHeadWaiting;

    if (head) {
        head->valid = true;
        head->remove = false;
        head->flow = flow;
        head->port = record.config.port;
        head->length = frame.length;
        head->release = uint32_t(release >> kTimeFraction);
        head->deadline = uint32_t(deadline >> kTimeFraction);
        head->eligible = record.eligible;
        head->admitted = frame.time;
        head->tag = frame.tag;
    }
}

}  // namespace mapper
