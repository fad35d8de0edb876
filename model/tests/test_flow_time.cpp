// ===========================================================================
// test_flow_time.cpp : eligible time, deadline, finish and wake-up
// ===========================================================================
#include <algorithm>
#include <sstream>

#include "card.h"

#include "check.h"
#include "flow_state.h"

using namespace mapper;

namespace {

FlowConfig config(int step, int window = 4095)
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

}  // namespace

// ---------------------------------------------------------------------------
// Head update arithmetic
// ---------------------------------------------------------------------------
TEST(head_update_chain)
{
    const int flow = 12;
    const int step = 10;
    FlowTable table;
    table.configure(1, flow, config(step), nullptr);
    table.write_level(1, flow, 1000000);

    CHECK_EQ(table.admit(101, flow, 1000), Cause::accepted);
    CHECK_EQ(table.admit(103, flow, 64), Cause::accepted);

    HeadTiming head;
    table.commit(201, flow, &head);
    const uint64_t first = (uint64_t(101) << 20) + deadline_increment(1000, step);
    CHECK(head.valid);
    CHECK_EQ(head.eligible, uint32_t(101));
    CHECK_EQ(head.release, uint32_t(101));
    CHECK_EQ(head.deadline, uint32_t(first >> 20));

    // A commit behind a waiting head sends nothing.
    table.commit(203, flow, &head);
    CHECK(!head.valid);

    QueuedFrame frame;
    CHECK(table.grant(301, flow, &frame, &head));
    CHECK_EQ(frame.length, 1000);
    const uint64_t second = first + deadline_increment(64, step);
    CHECK_EQ(head.eligible, uint32_t(first >> 20));
    CHECK_EQ(head.deadline, uint32_t(second >> 20));
    CHECK_EQ(table.record(flow).finish, second);

    CHECK(table.grant(401, flow, &frame, &head));
    CHECK(!head.valid);
    CHECK_EQ(table.record(flow).head, 0);
}

TEST(fraction_carried_in_finish)
{
    const int flow = 3;
    const int step = 499;
    FlowTable table;
    table.configure(1, flow, config(step), nullptr);
    table.write_level(1, flow, 1000000);

    for (int index = 0; index < 600; ++index) {
        CHECK_EQ(table.admit(3 + 4 * uint64_t(index), flow, 64), Cause::accepted);
        table.commit(5 + 4 * uint64_t(index), flow, nullptr);
    }
    for (int index = 0; index < 599; ++index)
        CHECK(table.grant(2601 + 2 * uint64_t(index), flow, nullptr, nullptr));

    CHECK_EQ(table.record(flow).finish, (uint64_t(3) << 20) + 600 * deadline_increment(64, step));
}

TEST(release_window)
{
    const int flow = 20;
    FlowTable table;
    table.configure(1, flow, config(2, 8), nullptr);
    table.write_level(1, flow, 100000);
    CHECK_EQ(table.admit(1001, flow, 1522), Cause::accepted);
    HeadTiming head;
    table.commit(1101, flow, &head);
    const uint64_t deadline = (uint64_t(1001) << 20) + deadline_increment(1522, 2);
    CHECK_EQ(head.deadline, uint32_t(deadline >> 20));
    CHECK_EQ(head.release, uint32_t((deadline - (uint64_t(8 * 256) << 20)) >> 20));

    // A window wider than the frame time releases at E.
    FlowTable wide;
    wide.configure(1, flow, config(500, 8), nullptr);
    wide.write_level(1, flow, 100000);
    CHECK_EQ(wide.admit(1001, flow, 1522), Cause::accepted);
    wide.commit(1101, flow, &head);
    CHECK_EQ(head.release, uint32_t(1001));
}

// ---------------------------------------------------------------------------
// Rate write re-timing
// ---------------------------------------------------------------------------
TEST(rate_increase_retime)
{
    const int flow = 30;
    FlowTable table;
    table.configure(1, flow, config(1), nullptr);
    table.write_level(1, flow, 100000);
    for (uint64_t time : {11, 13, 15})
        CHECK_EQ(table.admit(time, flow, 1522), Cause::accepted);
    for (uint64_t time : {101, 103, 105})
        table.commit(time, flow, nullptr);

    // Second head: E = D of the first, far ahead of now at k = 1.
    HeadTiming head;
    CHECK(table.grant(201, flow, nullptr, &head));
    const uint32_t eligible = head.eligible;
    CHECK(eligible > 700000u);

    // An increase re-times the head from now.
    table.write_rate(301, flow, 500, &head);
    CHECK(head.valid);
    CHECK_EQ(head.eligible, uint32_t(301));
    CHECK_EQ(head.deadline, uint32_t(((uint64_t(301) << 20) + deadline_increment(1522, 500)) >> 20));

    // A head that has waited longer than its new frame time restarts at
    // the write too, so its deadline does not lie before the write.
    const uint32_t now = (head.eligible + 5000) | 1;
    table.write_rate(now, flow, 100, &head);
    CHECK_EQ(head.eligible, now);
    CHECK_EQ(head.deadline, uint32_t(((uint64_t(now) << 20) + deadline_increment(1522, 100)) >> 20));
    CHECK(int32_t(head.deadline - now) > 0);
}

TEST(rate_write_without_head)
{
    const int flow = 31;
    FlowTable table;
    table.configure(1, flow, config(1), nullptr);
    table.write_level(1, flow, 100000);
    CHECK_EQ(table.admit(11, flow, 1522), Cause::accepted);
    table.commit(101, flow, nullptr);
    CHECK(table.grant(201, flow, nullptr, nullptr));
    CHECK(table.finish_integer(flow) > 700000u);

    table.write_rate(1001, flow, 500, nullptr);
    CHECK_EQ(table.record(flow).finish, uint64_t(1001) << 20);

    // F behind now moves up to the write as well.
    CHECK_EQ(table.admit(1003, flow, 64), Cause::accepted);
    table.commit(1101, flow, nullptr);
    CHECK(table.grant(1201, flow, nullptr, nullptr));
    CHECK(table.record(flow).finish < uint64_t(5001) << 20);
    table.write_rate(5001, flow, 250, nullptr);
    CHECK_EQ(table.record(flow).finish, uint64_t(5001) << 20);
}

// ---------------------------------------------------------------------------
// Stale finish clamp and wake-up after idle
// ---------------------------------------------------------------------------
TEST(stale_finish_clamp)
{
    const int flow = 0;
    FlowTable table;
    table.configure(1, flow, config(1), nullptr);
    table.catch_up(flow, (uint64_t(1) << 30) - 1);
    CHECK_EQ(table.record(flow).finish, uint64_t(0));
    table.catch_up(flow, (uint64_t(1) << 30) + 2 * kSweepCycles);
    CHECK_EQ(table.finish_integer(flow), uint32_t(2 * kSweepCycles));
    CHECK_EQ(table.record(flow).finish & ((1u << 20) - 1), uint64_t(0));
}

TEST(finding7_wake_after_idle)
{
    struct Idle {
        const char* name;
        uint64_t    cycles;
    };
    const Idle idles[] = {
        {"1 us", 125},           {"10 us", 1250},          {"100 us", 12500},
        {"1 ms", 125000},        {"10 ms", 1250000},       {"100 ms", 12500000},
        {"1 s", 125000000},      {"2^30 cycles", 1ull << 30}, {"2^31 cycles", 1ull << 31},
        {"34.36 s - 1 ms", (1ull << 32) - 125000}, {"2^32 cycles", 1ull << 32},
        {"34.36 s + 1 us", (1ull << 32) + 125}, {"40 s", 5000000000ull},
        {"2^33 cycles", 1ull << 33}, {"100 s", 12500000000ull},
    };
    struct Shape {
        int step;
        int length;
    };
    const Shape shapes[] = {{500, 64}, {500, 1522}, {1, 64}, {1, 1522}, {125, 1522}};

    int checked_equal = 0;
    for (const Shape& shape : shapes) {
        for (const Idle& idle : idles) {
            const int flow = 77;
            FlowTable table;
            table.configure(1, flow, config(shape.step), nullptr);
            table.write_level(1, flow, 100000);

            const uint64_t first = 1001;
            CHECK_EQ(table.admit(first, flow, shape.length), Cause::accepted);
            table.commit(first + 200, flow, nullptr);
            CHECK(table.grant(first + 300, flow, nullptr, nullptr));

            const uint64_t second = (first + idle.cycles) | 1;
            CHECK_EQ(table.admit(second, flow, shape.length), Cause::accepted);
            HeadTiming head;
            table.commit(second + 200, flow, &head);

            // Expected E from 64-bit absolute time, no wrap.
            const uint64_t deadline =
                (first << 20) + deadline_increment(shape.length, shape.step);
            const uint64_t eligible = std::max(deadline, second << 20) >> 20;
            std::ostringstream text;
            text << "k=" << shape.step << " L=" << shape.length << " idle " << idle.name
                 << ": E=" << head.eligible << " expected " << uint32_t(eligible);
            CHECK_MSG(head.eligible == uint32_t(eligible), text.str());
            if (eligible == second) {
                CHECK_EQ(head.eligible, uint32_t(second));
                checked_equal += 1;
            }
        }
    }
    std::ostringstream text;
    text << checked_equal << " wake-ups with E = A, " << (5 * 15 - checked_equal) << " with E = F";
    check::note(text.str());
}

// ---------------------------------------------------------------------------
// Design review revised finding a: a raised flow is not held at the old rate
// ---------------------------------------------------------------------------
TEST(rate_increase_frees_backlog)
{
    // k = 1, a maximum frame waiting with F 6.2 ms ahead, then k = 500 and a
    // client at 1 Gb/s: no frame conforming to the new rate is dropped, and
    // each leaves by its deadline at the new rate plus the line latency.
    CardTiming timing;
    Card card(timing);
    HostInput host;
    host.time = 1;
    host.flow = 9;
    host.config.enable = true;
    host.config.port = 1;
    host.config.step = 1;
    host.config.size = 4096;
    host.config.window = recommended_window(1);
    card.add_host(host);

    for (uint64_t time : {101, 103}) {
        FrameInput frame;
        frame.time = time;
        frame.flow = 9;
        frame.length = 1522;
        card.add_frame(frame);
    }
    HostInput raise;
    raise.time = 20001;
    raise.kind = HostKind::rate;
    raise.flow = 9;
    raise.value = 500;
    card.add_host(raise);
    for (uint64_t index = 0; index < 200; ++index) {
        FrameInput frame;
        frame.time = 24001 + index * 1542;
        frame.flow = 9;
        frame.length = 1522;
        card.add_frame(frame);
    }
    card.run(800000);

    long dropped = 0;
    int64_t worst = -(int64_t(1) << 62);
    for (const FrameResult& frame : card.frames()) {
        if (frame.input.time < 20001)
            continue;
        dropped += frame.cause == Cause::accepted ? 0 : 1;
        if (frame.line_end != kNever)
            worst = std::max(worst, int64_t(frame.line_end) - int64_t(frame.deadline));
    }
    std::ostringstream text;
    text << "after the raise: " << dropped << " dropped, worst lateness " << worst << " cycles";
    check::note(text.str());
    CHECK_EQ(dropped, 0L);
    CHECK(worst <= 6250);
    CHECK(card.frames()[1].line_end < 40000);
}
