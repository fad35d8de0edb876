// ===========================================================================
// test_scheduler.cpp : calendars, arbiter, line pacing and lateness
// ===========================================================================
#include <algorithm>
#include <sstream>

#include "card.h"
#include "check.h"
#include "ethernet.h"
#include "measure.h"
#include "scenarios.h"

using namespace mapper;

namespace {

HeadTiming head(int flow, int port, uint32_t release, uint32_t deadline, int length = 1522)
{
    HeadTiming timing;
    timing.valid = true;
    timing.flow = flow;
    timing.port = port;
    timing.release = release;
    timing.deadline = deadline;
    timing.length = length;
    return timing;
}

}  // namespace

// ---------------------------------------------------------------------------
// Calendars
// ---------------------------------------------------------------------------
TEST(release_at_granule_boundary)
{
    Scheduler scheduler;
    scheduler.update_head(10, head(1, 0, 1000, 5000));
    scheduler.advance(1023);
    CHECK(!scheduler.has_released());
    CHECK_EQ(scheduler.next_release_time(), uint64_t(1024));

    // The granule opens at 1,024 and its first head leaves the release
    // pipeline kReleaseLatency cycles later.
    const uint64_t first = 1024 + Scheduler::kReleaseLatency;
    scheduler.advance(1024);
    CHECK(!scheduler.has_released());
    CHECK_EQ(scheduler.next_release_time(), first);
    scheduler.advance(first - 1);
    CHECK(!scheduler.has_released());
    scheduler.advance(first);
    CHECK(scheduler.has_released());
    CHECK_EQ(scheduler.arbitrate(first), 1);

    // A release time already past enters the deadline calendar at once.
    scheduler.update_head(2000, head(2, 0, 1700, 9000));
    CHECK(scheduler.has_released());
}

TEST(release_pipeline_one_per_cycle)
{
    // Every flow eligible in one granule: the last head reaches its deadline
    // calendar within 1,100 cycles of the boundary, and grants go on from
    // the heads already released while the rest follow.
    Scheduler scheduler;
    scheduler.set_word_limit(0);
    for (int flow = 0; flow < kFlows; ++flow)
        scheduler.update_head(1, head(flow, flow % kPorts, 2000, 900000 + uint32_t(flow), 64));
    const uint64_t boundary = 2048;
    std::vector<uint64_t> granted(kFlows, 0);
    long grants = 0;
    uint64_t last_release = 0;
    for (uint64_t now = boundary; now < boundary + 1200; ++now) {
        const bool before = scheduler.has_waiting();
        scheduler.advance(now);
        if (before && !scheduler.has_waiting())
            last_release = now;
        const int flow = scheduler.arbitrate(now);
        if (flow >= 0) {
            granted[size_t(flow)] = now;
            grants += 1;
            scheduler.frame_started(64);
        }
    }
    CHECK(!scheduler.has_waiting());
    CHECK_MSG(last_release > 0 && last_release < boundary + 1100,
              "last head released at " + std::to_string(last_release));
    CHECK_EQ(last_release, boundary + Scheduler::kReleaseLatency + kFlows - 1);

    // Grants start with the first head out and go on at the rate the cap
    // buckets allow while the release runs.
    CHECK_EQ(granted[0], boundary + Scheduler::kReleaseLatency);
    long during = 0;
    for (uint64_t time : granted)
        during += time > 0 && time < last_release ? 1 : 0;
    CHECK_MSG(during >= 40, std::to_string(during) + " grants during the release");
}

TEST(release_pipeline_voids_retimed_head)
{
    // A head re-timed while it is in the release pipeline leaves no stale
    // entry behind; its pipeline slot is still taken.
    Scheduler scheduler;
    scheduler.set_grant_limit(10);
    scheduler.update_head(1, head(1, 0, 1000, 5000));
    scheduler.update_head(1, head(2, 1, 1000, 6000));
    scheduler.advance(1024);
    scheduler.update_head(1030, head(1, 0, 900, 7000));
    CHECK(scheduler.has_released());
    scheduler.advance(1024 + Scheduler::kReleaseLatency + 1);
    CHECK_EQ(scheduler.arbitrate(1200), 2);
    CHECK_EQ(scheduler.arbitrate(1201), 1);
    CHECK_EQ(scheduler.arbitrate(1202), -1);
}

TEST(first_in_first_out_within_granule)
{
    Scheduler scheduler;
    scheduler.set_grant_limit(10);
    scheduler.update_head(100, head(1, 0, 0, 5375, 64));
    scheduler.update_head(101, head(2, 0, 0, 5121, 64));
    scheduler.update_head(102, head(3, 0, 0, 5119, 64));
    CHECK_EQ(scheduler.arbitrate(200), 3);
    CHECK_EQ(scheduler.arbitrate(201), 1);
    CHECK_EQ(scheduler.arbitrate(202), 2);
}

TEST(head_replaced_and_removed)
{
    Scheduler scheduler;
    scheduler.set_grant_limit(10);
    scheduler.update_head(100, head(1, 0, 0, 9000));
    scheduler.update_head(101, head(1, 0, 0, 3000));
    scheduler.update_head(102, head(2, 0, 0, 4000));
    HeadTiming remove;
    remove.valid = true;
    remove.remove = true;
    remove.flow = 2;
    scheduler.update_head(103, remove);
    CHECK_EQ(scheduler.arbitrate(200), 1);
    CHECK_EQ(scheduler.arbitrate(201), -1);
}

// ---------------------------------------------------------------------------
// Two-level arbiter and grant limit
// ---------------------------------------------------------------------------
TEST(guaranteed_level_first)
{
    Scheduler scheduler;
    scheduler.set_grant_limit(100);
    scheduler.set_word_limit(0);
    scheduler.set_port_rate(0, 0, 500);
    scheduler.set_port_rate(0, 2, 0);

    // Port 2 holds the earlier deadlines but no guaranteed rate. Both ports
    // start at zero, which is not negative.
    for (int index = 0; index < 8; ++index) {
        scheduler.update_head(1, head(index, 0, 0, 900000));
        scheduler.update_head(1, head(100 + index, 2, 0, 600000));
    }
    CHECK_EQ(scheduler.arbitrate(2), 100);
    CHECK_EQ(scheduler.granted_level(), 1);
    CHECK_EQ(scheduler.arbitrate(3), 0);
    CHECK_EQ(scheduler.arbitrate(4), -1);

    // After 1,543 cycles both caps are back. Port 2's guaranteed bucket stays
    // at its floor, so port 0 wins on guaranteed credit.
    CHECK(scheduler.cap_level(2, 3000) >= 0);
    CHECK_EQ(scheduler.guaranteed_level(2, 3000), -(int64_t(1542) << 32));
    CHECK_EQ(scheduler.arbitrate(3000), 1);
    CHECK_EQ(scheduler.granted_level(), 1);

    // With port 0 out of cap, spare capacity goes to port 2 at the second
    // level, which leaves its guaranteed bucket alone.
    CHECK_EQ(scheduler.arbitrate(3001), 101);
    CHECK_EQ(scheduler.granted_level(), 2);
    CHECK_EQ(scheduler.guaranteed_level(2, 3001), -(int64_t(1542) << 32));

    // A passed deadline brings port 2 back to the first level.
    scheduler.update_head(700000, head(200, 2, 0, 650000));
    CHECK_EQ(scheduler.arbitrate(700001), 102);
    CHECK_EQ(scheduler.granted_level(), 1);
}

TEST(guaranteed_credit_kept_while_waiting)
{
    // Port 0 at 1 Gb/s holds a head that the grant limit keeps back. Its
    // credit passes the one-frame depth and stops at three frames; once
    // the port has no head left, it falls back to the depth.
    Scheduler scheduler;
    scheduler.set_grant_limit(1);
    scheduler.set_port_rate(0, 0, 500);
    scheduler.set_port_rate(0, 1, 500);
    scheduler.update_head(1, head(1, 1, 0, 100));
    scheduler.update_head(1, head(2, 0, 0, 900000));
    CHECK_EQ(scheduler.arbitrate(2), 1);
    CHECK_EQ(scheduler.arbitrate(3), -1);

    const int64_t byte = int64_t(1) << kPortBucketShift;
    CHECK(scheduler.guaranteed_level(0, 1600) > 1542 * byte);
    CHECK_EQ(scheduler.guaranteed_level(0, 10000), int64_t(Scheduler::kCreditLimit) * byte);
    scheduler.frame_started(1522);
    CHECK_EQ(scheduler.arbitrate(10001), 2);
    CHECK_EQ(scheduler.guaranteed_level(0, 10001), int64_t(Scheduler::kCreditLimit - 1542) * byte);
    CHECK_EQ(scheduler.guaranteed_level(0, 10002), 1542 * byte);

    // With no head at all the credit stops at the depth.
    Scheduler idle;
    idle.set_port_rate(0, 0, 500);
    CHECK_EQ(idle.guaranteed_level(0, 10000), 1542 * byte);
}

TEST(grant_limit_words)
{
    // Two maximum frames fill the 384 words; short frames fit beside them
    Scheduler scheduler;
    for (int index = 0; index < 4; ++index)
        scheduler.update_head(1, head(index, index, 0, 1000 + uint32_t(index)));
    CHECK_EQ(scheduler.arbitrate(2), 0);
    CHECK_EQ(scheduler.arbitrate(3), 1);
    CHECK_EQ(scheduler.arbitrate(4), -1);
    scheduler.frame_started(1522);
    CHECK_EQ(scheduler.arbitrate(5), 2);

    Scheduler short_frames;
    for (int index = 0; index < 4; ++index)
        short_frames.update_head(1, head(index, index, 0, 1000 + uint32_t(index), 64));
    for (int index = 0; index < 4; ++index)
        CHECK_EQ(short_frames.arbitrate(2 + uint64_t(index)), index);
}

// ---------------------------------------------------------------------------
// Card: line pacing, outstanding grants and loopback contents
// ---------------------------------------------------------------------------
TEST(card_pacing_and_loopback)
{
    CardTiming timing;
    timing.build_line = true;
    Card card(timing);

    for (int flow = 0; flow < 4; ++flow) {
        HostInput host;
        host.time = 1;
        host.flow = flow;
        host.config.enable = true;
        host.config.port = flow;
        host.config.step = 310;
        host.config.burst = 200000;
        host.config.size = 1024;
        host.config.window = 4095;
        card.add_host(host);
        host.kind = HostKind::level;
        host.value = 100000;
        card.add_host(host);
    }
    for (int index = 0; index < 400; ++index) {
        FrameInput frame;
        frame.time = 3 + 2 * uint64_t(index) * 97;
        frame.flow = index % 4;
        frame.length = 64 + (index * 211) % 1459;
        frame.errored = index % 37 == 5;
        frame.seed = uint32_t(index + 1);
        frame.content = true;
        card.add_frame(frame);
    }
    card.run(3000000);

    std::vector<std::pair<uint64_t, uint64_t>> grants;
    std::vector<int> grant_words;
    long on_line = 0;
    long accepted = 0;
    for (const FrameResult& frame : card.frames()) {
        accepted += frame.cause == Cause::accepted ? 1 : 0;
        if (frame.line_end == kNever)
            continue;
        on_line += 1;
        int taken = 0;
        for (uint64_t time = frame.line_start; time <= frame.line_end; ++time)
            taken += payload_taken(int(time % kLineFrameWords)) ? 1 : 0;
        CHECK_EQ(taken, encapsulated_words(frame.input.length));
        grants.emplace_back(frame.grant, frame.line_start);
        grant_words.push_back(encapsulated_words(frame.input.length));
    }
    CHECK_EQ(on_line, accepted);
    CHECK_MSG(accepted > 300, "accepted " + std::to_string(accepted));

    // Granted and not started: at most 384 words, or a single frame
    for (const auto& grant : grants) {
        int waiting = 0;
        int words = 0;
        for (size_t index = 0; index < grants.size(); ++index)
            if (grants[index].first <= grant.first && grants[index].second > grant.first) {
                waiting += 1;
                words += grant_words[index];
            }
        CHECK(waiting <= 1 || words <= Scheduler::kGrantWords);
    }

    // Every frame that started after in-frame comes back with its bytes.
    long compared = 0;
    for (const FrameResult& frame : card.frames()) {
        if (frame.line_start < card.first_deframed)
            continue;
        FrameContent content;
        content.length = frame.input.length;
        content.seed = frame.input.seed;
        const std::vector<uint8_t> expected = drop_bytes(build_frame(content), frame.input.errored);
        auto found = std::find_if(card.drop_output().begin(), card.drop_output().end(),
                                  [&](const DropFrame& drop) {
                                      return drop.flow == frame.input.flow &&
                                             drop.sequence == frame.sequence;
                                  });
        CHECK(found != card.drop_output().end());
        CHECK(found->bytes == expected);
        CHECK_EQ(found->port, frame.input.flow);

        // The header's position on the line gives Ts, and with D the stamp.
        const uint64_t departure = header_departure(
            card.first_deframed + uint64_t(kLineFrameWords) * found->line_frame, found->header_word);
        CHECK_EQ(departure, frame.line_start);
        CHECK_EQ(found->stamp, stamp_code(frame.deadline, departure));
        CHECK_EQ(found->stamp, frame.stamp);
        compared += 1;
    }
    CHECK(compared + 5 >= accepted);
}

// ---------------------------------------------------------------------------
// Design review finding 6: lateness of every frame against 50 us
// ---------------------------------------------------------------------------
TEST(finding6_port_starvation)
{
    for (bool port_two_first : {true, false}) {
        const Scenario scenario = finding_six(port_two_first);
        Card card(scenario.timing);
        scenario.load(card);
        card.run(scenario.end);
        const Lateness lateness = line_lateness(card.frames(), scenario.end - 200000);
        std::ostringstream text;
        text << scenario.name << ": " << lateness.frames << " frames, worst lateness "
             << lateness.worst << " cycles (" << double(lateness.worst) / 125.0
             << " us, flow " << lateness.worst_flow << "), " << lateness.missing << " missing";
        check::note(text.str());
        CHECK_EQ(lateness.missing, 0L);
        CHECK(lateness.frames > 4000);
        CHECK_MSG(lateness.worst <= 6250, "lateness above 50 us");
    }
}

// ---------------------------------------------------------------------------
// Port arbiter: fully booked ports and the credit cases against 50 us
// ---------------------------------------------------------------------------
namespace {

Lateness run_lateness(Scenario scenario, int credit_limit)
{
    scenario.timing.credit_limit = credit_limit;
    Card card(scenario.timing);
    scenario.load(card);
    card.run(scenario.end);
    return line_lateness(card.frames(), scenario.end - 200000);
}

}  // namespace

TEST(arbiter_booked_port_keeps_credit)
{
    const Scenario cases[] = {finding_six(true, 64), finding_six(false, 64),
                              finding_six(true, 700), credit_mixed_lengths(),
                              credit_fast_beside_slow()};
    for (const Scenario& scenario : cases) {
        const Lateness lateness = run_lateness(scenario, Scheduler::kCreditLimit);
        std::ostringstream text;
        text << scenario.name << ": worst " << double(lateness.worst) / 125.0 << " us, flow "
             << lateness.worst_flow;
        check::note(text.str());
        CHECK_EQ(lateness.missing, 0L);
        CHECK_MSG(lateness.worst <= 6250, scenario.name + ": lateness above 50 us");
    }

    // With the credit held at one frame, port 0 loses the service it could
    // not take behind the grant-ahead words and never catches up under its
    // cap.
    const Lateness before = run_lateness(finding_six(true, 64), 0);
    check::note("credit held at the depth: worst " + std::to_string(before.worst) + " cycles");
    CHECK(before.worst > 6250);
}

// ---------------------------------------------------------------------------
// Window measurement on a known delivery pattern
// ---------------------------------------------------------------------------
TEST(window_error_measure)
{
    std::vector<FrameResult> frames;
    for (uint64_t index = 0; index < 30000; ++index) {
        FrameResult frame;
        frame.input.flow = 5;
        frame.input.length = 1522;
        frame.delivered = 1000 + index * 1542;
        frames.push_back(frame);
    }
    // 12,500,000 / 1,542 = 8,106.36 frames per window
    const WindowError error = window_error(frames, 5, 500, 1000, 1000 + 29999 * 1542);
    CHECK_EQ(error.low, int64_t(8106 * 1542 - 12500000));
    CHECK_EQ(error.high, int64_t(8107 * 1542 - 12500000));
}
