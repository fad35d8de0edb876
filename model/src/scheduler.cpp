// ===========================================================================
// scheduler.cpp : calendars, port buckets and two-level arbiter
// ===========================================================================
#include "scheduler.h"

#include <algorithm>
#include <limits>

namespace mapper {

static uint64_t absolute(uint64_t now, uint32_t time)
{
    return uint64_t(int64_t(now) + int32_t(time - uint32_t(now)));
}

Scheduler::Scheduler()
    : deadlines_(kPorts), where_(kFlows), guaranteed_(kPorts), cap_(kPorts)
{
    for (Bucket& bucket : cap_)
        bucket.fill = port_fill_per_cycle(kMaxStep);
    set_depths(kPortBucketBytes, 2 * kPortBucketBytes);
}

// ---------------------------------------------------------------------------
// Port buckets
// ---------------------------------------------------------------------------
void Scheduler::set_depths(int guaranteed, int cap)
{
    for (Bucket& bucket : guaranteed_)
        bucket.depth = int64_t(guaranteed) << kPortBucketShift;
    for (Bucket& bucket : cap_)
        bucket.depth = int64_t(cap) << kPortBucketShift;
}

void Scheduler::bring_up(Bucket& bucket, uint64_t now)
{
    bring_up_to(bucket, now, bucket.depth);
}

// While a port has a head in its deadline calendar, its guaranteed credit is
// kept up to the credit limit, so that service the port was due and could not
// take behind other frames is not lost.
void Scheduler::bring_up_guaranteed(int port, uint64_t now)
{
    Bucket& bucket = guaranteed_[port];
#ifdef PLANT_ERROR_CREDIT
    const bool waiting = false;
#else
    const bool waiting = !deadlines_[port].empty();
#endif
    const int64_t limit = int64_t(credit_limit_) << kPortBucketShift;
    bring_up_to(bucket, now, waiting && limit > bucket.depth ? limit : bucket.depth);
}

void Scheduler::bring_up_to(Bucket& bucket, uint64_t now, int64_t depth)
{
    if (now <= bucket.time)
        return;
    if (bucket.fill != 0) {
        const uint64_t room = uint64_t(depth - std::min(bucket.level, depth));
        const uint64_t elapsed = std::min<uint64_t>(now - bucket.time, room / bucket.fill + 1);
        bucket.level = std::min<int64_t>(depth, bucket.level + int64_t(elapsed * bucket.fill));
    }
    bucket.time = now;
}

void Scheduler::set_port_rate(uint64_t now, int port, int step)
{
    bring_up_guaranteed(port, now);
    guaranteed_[port].fill = port_fill_per_cycle(step);
}

int64_t Scheduler::guaranteed_level(int port, uint64_t now)
{
    bring_up_guaranteed(port, now);
    return guaranteed_[port].level;
}

int64_t Scheduler::cap_level(int port, uint64_t now)
{
    bring_up(cap_[port], now);
    return cap_[port].level;
}

// ---------------------------------------------------------------------------
// Calendars
// ---------------------------------------------------------------------------
void Scheduler::remove_flow(uint64_t now, int flow)
{
    Location& location = where_[flow];
    if (location.calendar == 0) {
        eligibility_.erase(location.key);
    } else if (location.calendar == kReleasing) {
        releasing_[size_t(location.key.second - release_first_)].live = false;
    } else if (location.calendar > 0) {
        const int port = location.calendar - 1;
        bring_up_guaranteed(port, now);
        deadlines_[port].erase(location.key);
    }
    location.calendar = -1;
}

void Scheduler::enter_deadline(uint64_t now, const Entry& entry)
{
    bring_up_guaranteed(entry.port, now);
    const Key key(entry.deadline >> kGranuleShift, order_++);
    deadlines_[entry.port].emplace(key, entry);
    where_[entry.flow] = Location{entry.port + 1, key};
}

void Scheduler::update_head(uint64_t now, const HeadTiming& head)
{
    if (!head.valid)
        return;
    remove_flow(now, head.flow);
    if (head.remove)
        return;

    Entry entry;
    entry.flow = head.flow;
    entry.port = head.port;
    entry.length = head.length;
    entry.release = absolute(now, head.release);
    entry.deadline = absolute(now, head.deadline);
    entry.tag = head.tag;

    // A head is released at the first granule boundary at or after R.
    const uint64_t granule = uint64_t(1) << kGranuleShift;
    const uint64_t slot = (entry.release + granule - 1) >> kGranuleShift;
    if ((slot << kGranuleShift) <= now) {
        enter_deadline(now, entry);
        return;
    }
    const Key key(slot, order_++);
    eligibility_.emplace(key, entry);
    where_[entry.flow] = Location{0, key};
}

void Scheduler::advance(uint64_t now)
{
    // Open granules: their heads join the release pipeline in calendar order
    while (!eligibility_.empty()) {
        auto first = eligibility_.begin();
        const uint64_t boundary = first->first.first << kGranuleShift;
        if (boundary > now)
            break;
        Releasing release;
        release.entry = first->second;
        release.due = boundary + uint64_t(release_latency_);
#ifndef PLANT_ERROR_RELEASE
        if (!releasing_.empty())
            release.due = std::max(release.due, releasing_.back().due + 1);
#endif
        const uint64_t number = release_first_ + releasing_.size();
        where_[release.entry.flow] = Location{kReleasing, Key(0, number)};
        releasing_.push_back(release);
        eligibility_.erase(first);
    }

    // Release pipeline, one head per cycle
    while (!releasing_.empty() && releasing_.front().due <= now) {
        const Releasing release = releasing_.front();
        releasing_.pop_front();
        release_first_ += 1;
        if (release.live)
            enter_deadline(release.due, release.entry);
    }
}

uint64_t Scheduler::next_release_time() const
{
    uint64_t next = std::numeric_limits<uint64_t>::max();
    if (!eligibility_.empty())
        next = eligibility_.begin()->first.first << kGranuleShift;
    if (!releasing_.empty())
        next = std::min(next, releasing_.front().due);
    return next;
}

bool Scheduler::has_released() const
{
    for (const auto& calendar : deadlines_)
        if (!calendar.empty())
            return true;
    return false;
}

// ---------------------------------------------------------------------------
// Two-level arbiter
// ---------------------------------------------------------------------------
int Scheduler::arbitrate(uint64_t now)
{
    if (outstanding_ >= grant_limit_)
        return -1;

    // First level: cap not negative, and guaranteed credit not negative or
    // the port's earliest deadline already passed. Second level: cap only.
    int chosen = -1;
    int level = 1;
    for (; level <= 2 && chosen < 0; ++level) {
        for (int port = 0; port < kPorts; ++port) {
            if (deadlines_[port].empty())
                continue;
            if (cap_level(port, now) < 0)
                continue;
            const Entry& first = deadlines_[port].begin()->second;
            if (level == 1 && guaranteed_level(port, now) < 0 && first.deadline > now)
                continue;
            if (chosen < 0 || deadlines_[port].begin()->first < deadlines_[chosen].begin()->first)
                chosen = port;
        }
    }
    level -= 1;
    if (chosen < 0)
        return -1;

    auto first = deadlines_[chosen].begin();
    const Entry entry = first->second;
    const int words = encapsulated_words(entry.length);
    if (word_limit_ > 0 && outstanding_ > 0 && outstanding_words_ + words > word_limit_)
        return -1;
    outstanding_words_ += words;
    bring_up_guaranteed(chosen, now);
    deadlines_[chosen].erase(first);
    where_[entry.flow].calendar = -1;

    const int64_t charge = int64_t(entry.length + kLayerOneExtra) << kPortBucketShift;
    cap_[chosen].level -= charge;
    if (level == 1) {
        const int64_t floor = -(int64_t(kPortBucketBytes) << kPortBucketShift);
        guaranteed_[chosen].level = std::max(floor, guaranteed_[chosen].level - charge);
    }
    outstanding_ += 1;

    granted_deadline_ = entry.deadline;
    granted_release_ = entry.release;
    granted_tag_ = entry.tag;
    granted_level_ = level;
    return entry.flow;
}

void Scheduler::frame_started(int length)
{
    if (outstanding_ > 0)
        outstanding_ -= 1;
    outstanding_words_ -= encapsulated_words(length);
}

}  // namespace mapper
