// ===========================================================================
// test_rate_write.cpp : finish time and head timing after a rate write
// ===========================================================================
#include "check.h"
#include "flow_state.h"

using namespace mapper;

namespace {

FlowConfig config(int step, int window)
{
    FlowConfig flow;
    flow.enable = true;
    flow.port = 1;
    flow.step = step;
    flow.burst = (1u << 20) - 1;
    flow.window = window;
    flow.size = 16383;
    return flow;
}

// Integer cycle of a time in 2^-20 cycles
uint32_t whole(uint64_t time)
{
    return uint32_t(time >> kTimeFraction);
}

// Datasheet section 4.7: the rate write sets F to its issue cycle, and the
// re-time takes E = F, so D = write + (L + 20) x T(k) at the new rate and
// R = max(E, D - W).
void expect_timed_from_write(int line, const HeadTiming& head, uint64_t write, int length,
                             int step, int window)
{
    const uint64_t eligible = write << kTimeFraction;
    const uint64_t deadline = eligible + deadline_increment(length, step);
    const uint64_t span = uint64_t(window) << (kGranuleShift + kTimeFraction);
    const uint32_t release = span < deadline - eligible ? whole(deadline - span) : uint32_t(write);
    check::that(head.valid, "head.valid", __FILE__, line);
    check::equal(head.length, length, "head.length", __FILE__, line);
    check::equal(head.eligible, uint32_t(write), "head.eligible", __FILE__, line);
    check::equal(head.deadline, whole(deadline), "head.deadline", __FILE__, line);
    check::equal(head.release, release, "head.release", __FILE__, line);
}

}  // namespace

// ---------------------------------------------------------------------------
// Heads waiting in the scheduler
// ---------------------------------------------------------------------------
// The second head of a backlog takes E from the first head's D. Written well
// after that E, the new rate times it from the write, not from E.
TEST(rate_write_head_eligible_time_passed)
{
    const int flow = 72;
    FlowTable table;
    table.configure(1, flow, config(100, 4095), nullptr);
    table.write_level(1, flow, 100000);
    CHECK_EQ(table.admit(1001, flow, 800), Cause::accepted);
    CHECK_EQ(table.admit(1003, flow, 800), Cause::accepted);
    table.commit(1101, flow, nullptr);
    table.commit(1103, flow, nullptr);

    HeadTiming head;
    CHECK(table.grant(1201, flow, nullptr, &head));
    CHECK(head.valid);
    CHECK(head.eligible > 5000u && head.eligible < 9001u);

    table.write_rate(9001, flow, 400, &head);
    expect_timed_from_write(__LINE__, head, 9001, 800, 400, 4095);
    CHECK_EQ(table.record(flow).finish, (uint64_t(9001) << kTimeFraction) +
                                            deadline_increment(800, 400));
}

// With no window the head is held until D. Raised from k = 1 to k = 500 while
// held, it is timed from the write and released at its new D.
TEST(rate_write_head_held_for_release)
{
    const int flow = 70;
    FlowTable table;
    table.configure(1, flow, config(1, 0), nullptr);
    table.write_level(1, flow, 60000);
    CHECK_EQ(table.admit(3751, flow, 963), Cause::accepted);

    HeadTiming head;
    table.commit(3801, flow, &head);
    CHECK_EQ(head.eligible, uint32_t(3751));
    CHECK_EQ(head.release, head.deadline);
    CHECK(head.release > 18751u);

    table.write_rate(18751, flow, 500, &head);
    expect_timed_from_write(__LINE__, head, 18751, 963, 500, 0);
}

// With a window wider than the frame time the head is eligible at E. Not
// granted for longer than its new frame time, it is timed from the write.
TEST(rate_write_head_eligible_not_granted)
{
    const int flow = 71;
    FlowTable table;
    table.configure(1, flow, config(50, 4095), nullptr);
    table.write_level(1, flow, 100000);
    CHECK_EQ(table.admit(1001, flow, 1522), Cause::accepted);

    HeadTiming head;
    table.commit(1051, flow, &head);
    CHECK_EQ(head.release, uint32_t(1001));

    table.write_rate(21001, flow, 250, &head);
    expect_timed_from_write(__LINE__, head, 21001, 1522, 250, 4095);
}

// k = 0 times the head at T(1) from the first write, and the raise to
// k = 200 207 us later times it again from the second write.
TEST(rate_write_head_waited_through_zero)
{
    const int flow = 44;
    const int window = recommended_window(100);
    FlowTable table;
    table.configure(1, flow, config(100, window), nullptr);
    table.write_level(1, flow, 20000);
    CHECK_EQ(table.admit(1001, flow, 800), Cause::accepted);
    CHECK_EQ(table.admit(1003, flow, 800), Cause::accepted);
    table.commit(1101, flow, nullptr);
    table.commit(1103, flow, nullptr);

    HeadTiming head;
    CHECK(table.grant(1201, flow, nullptr, &head));
    CHECK(head.eligible > 3001u);

    table.write_rate(3001, flow, 0, &head);
    CHECK(head.valid);
    CHECK_EQ(head.eligible, uint32_t(3001));
    CHECK_EQ(head.deadline, whole((uint64_t(3001) << kTimeFraction) + deadline_increment(800, 1)));

    table.write_rate(28901, flow, 200, &head);
    expect_timed_from_write(__LINE__, head, 28901, 800, 200, window);
}

// ---------------------------------------------------------------------------
// Frames not yet in the scheduler
// ---------------------------------------------------------------------------
// The frame behind a re-timed head takes E from the head's new D.
TEST(rate_write_backlog_follows_head)
{
    const int flow = 73;
    FlowTable table;
    table.configure(1, flow, config(1, 4095), nullptr);
    table.write_level(1, flow, 100000);
    for (uint64_t time : {11, 13, 15})
        CHECK_EQ(table.admit(time, flow, 1522), Cause::accepted);
    for (uint64_t time : {101, 103, 105})
        table.commit(time, flow, nullptr);

    HeadTiming head;
    table.write_rate(800001, flow, 250, &head);
    expect_timed_from_write(__LINE__, head, 800001, 1522, 250, 4095);
    const uint64_t retimed = (uint64_t(800001) << kTimeFraction) + deadline_increment(1522, 250);

    CHECK(table.grant(800101, flow, nullptr, &head));
    CHECK_EQ(head.eligible, whole(retimed));
    CHECK_EQ(head.deadline, whole(retimed + deadline_increment(1522, 250)));
}

// A flow whose frame is admitted but not yet committed has no head. The rate
// write still sets F to its issue cycle, so the head update that follows
// the commit takes E from the write, not from the admission.
TEST(rate_write_head_waiting_for_update)
{
    const int flow = 74;
    FlowTable table;
    table.configure(1, flow, config(10, 4095), nullptr);
    table.write_level(1, flow, 100000);
    CHECK_EQ(table.admit(1001, flow, 64), Cause::accepted);

    HeadTiming head;
    table.write_rate(50001, flow, 20, &head);
    CHECK(!head.valid);
    CHECK_EQ(table.record(flow).finish, uint64_t(50001) << kTimeFraction);

    table.commit(50101, flow, &head);
    expect_timed_from_write(__LINE__, head, 50001, 64, 20, 4095);
}
