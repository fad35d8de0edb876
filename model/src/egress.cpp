// ===========================================================================
// egress.cpp : egress buffer, held queues and playout times
// ===========================================================================
#include "egress.h"

#include <algorithm>
#include <stdexcept>

#include "line_format.h"

namespace mapper {

static int32_t signed_time(uint32_t value)
{
    value &= kTimeMask;
    return value & (1u << (kTimeBits - 1)) ? int32_t(value) - int32_t(1u << kTimeBits)
                                           : int32_t(value);
}

uint32_t received_time(uint64_t line_frame, int payload_word)
{
    return uint32_t(line_frame * uint64_t(kLineFrameWords) +
                    uint64_t(payload_start_word(payload_word))) & kTimeMask;
}

uint32_t playout_time(uint32_t received, int stamp, int hold_delay)
{
    return uint32_t(int64_t(received) + 4 * int64_t(stamp) + hold_delay) & kTimeMask;
}

bool playout_due(uint32_t sender_now, uint32_t playout)
{
    return signed_time(sender_now - playout) >= 0;
}

bool playout_passed(uint32_t sender_now, uint32_t playout)
{
    return signed_time(playout - sender_now) < 0;
}

uint32_t cycles_to_playout(uint32_t sender_now, uint32_t playout)
{
    const int32_t ahead = signed_time(playout - sender_now);
    return ahead > 0 ? uint32_t(ahead) : 0;
}

EgressPort::EgressPort(std::function<uint32_t(uint64_t)> sender_now)
    : sender_now_(std::move(sender_now))
{
    std::fill(bound_, bound_ + kHeldQueues + 1, -1);
}

// ---------------------------------------------------------------------------
// Write side
// ---------------------------------------------------------------------------
bool EgressPort::start_frame(uint64_t time, const EgressFrame& frame)
{
    if (writing_)
        throw std::logic_error("egress frame started before the last one was committed");
    advance(time);

    // Space is reclaimed in arrival order, behind the oldest frame not sent.
    while (!stored_.empty() && stored_.front().sent <= time) {
        used_ -= stored_.front().words;
        stored_.pop_front();
        first_order_ += 1;
    }

    const int data = (frame.length + 7) / 8;
    const int free_words = kEgressWords - used_ - 1;
    if (free_words < data + kEgressStartRoom) {
        counters_.full_discards += 1;
        return false;
    }

    Stored stored;
    stored.frame = frame;
    stored.order = first_order_ + stored_.size();
    stored.words = 1 + data;
    stored_.push_back(stored);
    used_ += stored.words;
    counters_.high_water = std::max(counters_.high_water, used_);
    writing_ = true;
    return true;
}

void EgressPort::commit(uint64_t time)
{
    if (!writing_)
        throw std::logic_error("egress commit without a frame");
    advance(time);
    writing_ = false;

    Stored& stored = stored_.back();
    const EgressFrame& frame = stored.frame;
    stored.committed = time;

    int queue = 0;
    for (int index = 1; index <= kHeldQueues; ++index)
        if (bound_[index] == frame.flow)
            queue = index;
    if (frame.hold && queue == 0) {
        for (int index = 1; index <= kHeldQueues && queue == 0; ++index)
            if (bound_[index] < 0)
                queue = index;
        if (queue == 0)
            counters_.hold_queue_full += 1;
        else
            bound_[queue] = frame.flow;
    }
    stored.queue = queue;

    // A frame of a flow whose hold bit is clear, or whose stamp is out of
    // range, keeps its place in the flow's held queue and is due at once.
    // Any other held frame takes its due time in the port's own time here,
    // so that a later jump of sender_now cannot move it.
    if (queue > 0) {
        const uint32_t sender = sender_now_(time);
        if (!frame.hold || !frame.stamp_ok) {
            stored.at_once = true;
            stored.due = time;
        } else {
            stored.due = time + cycles_to_playout(sender, frame.playout);
            stored.late = playout_passed(sender, frame.playout);
            stored.at_once = stored.late;
            if (stored.late)
                counters_.held_late += 1;
        }
    }
    queues_[queue].push_back(stored.order);
    if (next_try_ > time)
        next_try_ = std::max(mac_free_, time);
}

// ---------------------------------------------------------------------------
// MAC side
// ---------------------------------------------------------------------------
bool EgressPort::blocked(const Stored& frame) const
{
    return frame.frame.barrier && !queues_[0].empty() && queues_[0].front() < frame.order;
}

uint64_t EgressPort::due_time(const Stored& frame, uint64_t now) const
{
#ifdef PLANT_ERROR_LOCAL
    if (!frame.at_once)
        return now + cycles_to_playout(sender_now_(now), frame.frame.playout);
#endif
    (void)now;
    return frame.due;
}

bool EgressPort::try_start(uint64_t now, uint64_t* retry)
{
    *retry = ~uint64_t(0);

    // Shared head passed over from its first chance
    Stored* shared = queues_[0].empty() ? nullptr : &at(queues_[0].front());
#ifdef PLANT_ERROR_DEFER
    if (shared)
        shared->passed = now;
#else
    if (shared && shared->passed == ~uint64_t(0))
        shared->passed = now;
#endif

    // Due held heads, earliest due time first. A head held back by its
    // barrier is neither due nor looked ahead at.
    int chosen = -1;
    uint64_t earliest = ~uint64_t(0);
    for (int queue = 1; queue <= kHeldQueues; ++queue) {
        if (queues_[queue].empty())
            continue;
        const Stored& head = at(queues_[queue].front());
        if (blocked(head))
            continue;
        const uint64_t due = due_time(head, now);
        if (due > now) {
            *retry = std::min(*retry, due);
            continue;
        }
        if (chosen < 0 || head.due < earliest) {
            chosen = queue;
            earliest = head.due;
        }
    }
    if (chosen > 0) {
        send(now, chosen);
        return true;
    }
    if (!shared)
        return false;

    // Shared head, if no held head falls due before it and its gap end, or
    // once passed over for the deferral limit
#ifndef PLANT_ERROR_YIELD
    const uint64_t clear = now + uint64_t(shared->frame.length) + 20 + uint64_t(shared_guard_);
    const bool deferred =
        deferral_limit_ >= 0 && now - shared->passed >= uint64_t(deferral_limit_);
    if (shared_guard_ >= 0 && *retry < clear && !deferred) {
        if (deferral_limit_ >= 0)
            *retry = std::min(*retry, shared->passed + uint64_t(deferral_limit_));
        return false;
    }
#endif
    send(now, 0);
    return true;
}

void EgressPort::send(uint64_t now, int queue)
{
    const uint64_t order = queues_[queue].front();
    queues_[queue].pop_front();
    if (queue > 0 && queues_[queue].empty())
        bound_[queue] = -1;

    Stored& stored = at(order);
    Sent sent;
    sent.tag = stored.frame.tag;
    sent.start = now;
    sent.end = now + 8 + uint64_t(stored.frame.length) - 1;
    sent.held = queue > 0;
    sent.late = stored.late;
    stored.sent = sent.end;
    mac_free_ = now + uint64_t(stored.frame.length) + 20;
    if (queue > 0)
        counters_.held_frames += 1;
    if (on_sent)
        on_sent(sent);
}

void EgressPort::advance(uint64_t time)
{
    while (next_try_ < time) {
        const uint64_t now = next_try_;
        uint64_t retry = 0;
        if (try_start(now, &retry))
            next_try_ = mac_free_;
        else
            next_try_ = retry;
    }
}

}  // namespace mapper
