// ===========================================================================
// test_policer.cpp : token bucket refill, conform test and limits
// ===========================================================================
#include <algorithm>
#include <sstream>

#include "check.h"
#include "flow_state.h"

using namespace mapper;

namespace {

FlowConfig config(int step, uint32_t burst = 0, int size = 1024);

// Enables the flow and empties the bucket that enabling fills
void start_empty(FlowTable& table, uint64_t time, int flow, const FlowConfig& flow_config)
{
    CHECK(table.configure(time, flow, flow_config, nullptr) == Refusal::none);
    table.write_level(time, flow, 0);
}

FlowConfig config(int step, uint32_t burst, int size)
{
    FlowConfig flow;
    flow.enable = true;
    flow.port = 0;
    flow.step = step;
    flow.burst = burst;
    flow.window = 4095;
    flow.size = size;
    return flow;
}

}  // namespace

// ---------------------------------------------------------------------------
// Refill cadence: flow f in cycles n with n mod 2,048 = 2f
// ---------------------------------------------------------------------------
TEST(refill_slot_of_each_flow)
{
    for (int flow : {0, 5, 511, 1023}) {
        FlowTable table;
        start_empty(table, 1, flow, config(1, 100000));
        const uint64_t slot = uint64_t(2 * flow) + (flow == 0 ? kSweepCycles : 0);
        table.catch_up(flow, slot - 1);
        CHECK_EQ(table.record(flow).level, uint64_t(0));
        table.catch_up(flow, slot);
        CHECK_EQ(table.record(flow).level, refill_increment(1));
        table.catch_up(flow, slot + kSweepCycles - 1);
        CHECK_EQ(table.record(flow).level, refill_increment(1));
        table.catch_up(flow, slot + kSweepCycles);
        CHECK_EQ(table.record(flow).level, 2 * refill_increment(1));
    }
}

// ---------------------------------------------------------------------------
// Conform test at the exact boundary
// ---------------------------------------------------------------------------
TEST(conform_boundary)
{
    // k = 1 adds 268,432 units, a 64-byte frame needs 84 x 2^16 = 5,505,024.
    const int flow = 9;
    FlowTable table;
    start_empty(table, 1, flow, config(1, 100000));

    const uint64_t twentieth = 18 + 19 * uint64_t(kSweepCycles);
    CHECK_EQ(table.admit(twentieth + 1, flow, 64), Cause::policer);
    CHECK_EQ(table.record(flow).level, 20 * refill_increment(1));

    CHECK_EQ(table.admit(twentieth + kSweepCycles + 1, flow, 64), Cause::accepted);
    CHECK_EQ(table.record(flow).level, 21 * refill_increment(1) - (uint64_t(84) << 16));
}

TEST(conform_exact_level)
{
    FlowTable table;
    table.configure(1, 2, config(10, 100000), nullptr);
    table.write_level(3, 2, 84);
    CHECK_EQ(table.admit(3, 2, 64), Cause::accepted);
    CHECK_EQ(table.record(2).level, uint64_t(0));

    // One unit short is a policer drop and leaves the level alone.
    table.write_level(5, 2, 1600);
    const uint64_t level = table.record(2).level;
    CHECK_EQ(table.admit(5, 2, 1581), Cause::policer);
    CHECK_EQ(table.record(2).level, level);
    CHECK_EQ(table.admit(7, 2, 1580), Cause::accepted);
    CHECK_EQ(table.record(2).level, uint64_t(0));
}

// ---------------------------------------------------------------------------
// Cap, rate write and burst limits
// ---------------------------------------------------------------------------
TEST(level_capped_at_burst)
{
    FlowTable table;
    table.configure(1, 4, config(500, 6000), nullptr);
    table.catch_up(4, 1000000);
    CHECK_EQ(table.record(4).level, uint64_t(6000) << 16);

    // A lower burst pulls the level down at the next refill.
    table.write_burst(1000001, 4, 5500);
    table.catch_up(4, 1000001 + kSweepCycles);
    CHECK_EQ(table.record(4).level, uint64_t(5500) << 16);
}

TEST(level_kept_across_rate_write)
{
    FlowTable table;
    const int flow = 100;
    start_empty(table, 1, flow, config(10, 100000));
    table.catch_up(flow, 2 * flow + 3 * kSweepCycles);
    const uint64_t before = table.record(flow).level;
    CHECK_EQ(before, 4 * refill_increment(10));

    table.write_rate(2 * flow + 3 * kSweepCycles + 1, flow, 250, nullptr);
    CHECK_EQ(table.record(flow).level, before);
    table.catch_up(flow, 2 * flow + 4 * kSweepCycles);
    CHECK_EQ(table.record(flow).level, before + refill_increment(250));
}

TEST(zero_rate_admits_nothing)
{
    FlowTable table;
    CHECK(table.configure(1, 6, config(0, 100000), nullptr) == Refusal::none);
    table.write_level(1, 6, 5000);
    table.catch_up(6, 100000);
    CHECK_EQ(table.record(6).level, uint64_t(5000) << 16);
    CHECK_EQ(table.admit(100001, 6, 64), Cause::policer);
}

TEST(burst_minimum_and_maximum)
{
    FlowTable table;
    table.configure(1, 1, config(10, 100), nullptr);
    // 3,084 plus ceil(I(k) / 2^16): 41 bytes at k = 10, 2,048 at k = 500
    CHECK_EQ(table.record(1).config.burst, uint32_t(3125));
    CHECK_EQ(table.record(1).level, uint64_t(3125) << 16);
    table.write_burst(3, 1, 5000000);
    CHECK_EQ(table.record(1).config.burst, uint32_t((1 << 20) - 1));
    table.write_burst(5, 1, 3125);
    CHECK(table.write_rate(7, 1, 500, nullptr) == Refusal::none);
    CHECK_EQ(table.record(1).config.burst, uint32_t(5132));
}

// ---------------------------------------------------------------------------
// Causes other than the policer
// ---------------------------------------------------------------------------
TEST(disabled_stopped_and_buffer_causes)
{
    FlowTable table;
    FlowConfig off = config(10, 100000);
    off.enable = false;
    table.configure(1, 3, off, nullptr);
    table.write_level(1, 3, 90000);
    CHECK_EQ(table.admit(3, 3, 64), Cause::disabled);

    // Four region blocks hold 256 words: two short frames and one long.
    table.configure(5, 8, config(10, 100000, 4), nullptr);
    table.write_level(5, 8, 90000);
    CHECK_EQ(table.admit(7, 8, 64), Cause::accepted);
    CHECK_EQ(table.admit(9, 8, 64), Cause::accepted);
    CHECK_EQ(table.admit(11, 8, 1522), Cause::accepted);
    const uint64_t level = table.record(8).level;
    CHECK_EQ(table.admit(13, 8, 1522), Cause::buffer);
    CHECK_EQ(table.record(8).level, level);
    CHECK_EQ(table.record(8).used, uint32_t(9 + 9 + 192));

    // A stop discards the committed frame and later commits, and clearing
    // is refused while frames are pending.
    table.commit(15, 8, nullptr);
    table.stop(17, 8, nullptr);
    CHECK_EQ(table.admit(19, 8, 64), Cause::disabled);
    CHECK(table.clear_stop(21, 8) == Refusal::not_empty);
    table.commit(23, 8, nullptr);
    table.commit(25, 8, nullptr);
    CHECK_EQ(table.discarded(8), 3L);
    CHECK(table.clear_stop(27, 8) == Refusal::none);
    CHECK_EQ(table.record(8).used, uint32_t(0));
    CHECK_EQ(table.admit(29, 8, 64), Cause::accepted);
}

// ---------------------------------------------------------------------------
// Operations in issue order on one flow
// ---------------------------------------------------------------------------
TEST(operations_in_issue_order)
{
    // Refill at 2f, rate write at 2f + 1, admission at 2f + 3, next refill.
    const int flow = 40;
    const uint64_t slot = 2 * flow + kSweepCycles;
    FlowTable table;
    start_empty(table, 1, flow, config(1, 100000));
    table.write_level(1, flow, 100);
    table.write_rate(slot + 1, flow, 100, nullptr);
    const uint64_t expected = (uint64_t(100) << 16) + 2 * refill_increment(1);
    CHECK_EQ(table.record(flow).level, expected);
    CHECK_EQ(table.admit(slot + 3, flow, 64), Cause::accepted);
    table.catch_up(flow, slot + kSweepCycles);
    CHECK_EQ(table.record(flow).level, expected - (uint64_t(84) << 16) + refill_increment(100));
}

// ---------------------------------------------------------------------------
// Host command rules
// ---------------------------------------------------------------------------
TEST(configuration_rules)
{
    FlowTable table;
    FlowConfig flow = config(100, 20000);
    flow.enable = false;
    CHECK(table.configure(1, 5, flow, nullptr) == Refusal::none);
    CHECK_EQ(table.record(5).level, uint64_t(0));

    // Enabling fills the bucket, a later write caps it.
    flow.enable = true;
    CHECK(table.configure(3, 5, flow, nullptr) == Refusal::none);
    CHECK_EQ(table.record(5).level, uint64_t(20000) << 16);
    flow.burst = 9000;
    CHECK(table.configure(5, 5, flow, nullptr) == Refusal::none);
    CHECK_EQ(table.record(5).level, uint64_t(9000) << 16);

    // A live flow keeps port, k, base and size.
    CHECK_EQ(table.admit(7, 5, 64), Cause::accepted);
    FlowConfig moved = flow;
    moved.port = 2;
    CHECK(table.configure(9, 5, moved, nullptr) == Refusal::live);
    moved = flow;
    moved.window = 7;
    CHECK(table.configure(11, 5, moved, nullptr) == Refusal::none);

    // k above 500, a port above 500 and the line above 1,240 are refused.
    CHECK(table.write_rate(13, 5, 501, nullptr) == Refusal::range);
    CHECK(table.configure(15, 6, config(400, 0), nullptr) == Refusal::none);
    CHECK_EQ(table.port_rate(0), 500);
    CHECK(table.write_rate(17, 5, 101, nullptr) == Refusal::overbooked);
    FlowConfig other = config(500, 0);
    other.port = 1;
    CHECK(table.configure(19, 7, other, nullptr) == Refusal::none);
    other.port = 2;
    other.step = 241;
    CHECK(table.configure(21, 8, other, nullptr) == Refusal::overbooked);
    other.step = 240;
    CHECK(table.configure(23, 8, other, nullptr) == Refusal::none);
    CHECK_EQ(table.line_rate(), 1240);

    // Decrease first, then increase.
    CHECK(table.write_rate(25, 6, 300, nullptr) == Refusal::none);
    CHECK(table.write_rate(27, 5, 200, nullptr) == Refusal::none);
    CHECK_EQ(table.port_rate(0), 500);
}

// ---------------------------------------------------------------------------
// Design review revised finding d: the margin is taken from every refill
// ---------------------------------------------------------------------------
TEST(policer_margin_smooth)
{
    // A client sending maximum frames at the contract less 10 ppm, with the
    // minimum burst, loses nothing in 2 s and its lowest level stays put.
    for (int step : {1, 2, 10, 100, 250, 500}) {
        FlowTable table;
        const int flow = 17;
        table.configure(1, flow, config(step, 0, 16383), nullptr);
        long policed = 0;
        long sent = 0;
        uint64_t lowest_first = ~uint64_t(0);
        uint64_t lowest_last = ~uint64_t(0);
        const unsigned __int128 numerator = (unsigned __int128)1542 * 500 * 100000;
        const unsigned __int128 denominator = (unsigned __int128)step * 99999;
        for (uint64_t index = 0;; ++index) {
            const uint64_t time = uint64_t(3 + numerator * index / denominator) | 1;
            if (time > 2 * kCoreHz)
                break;
            const Cause cause = table.admit(time, flow, 1522);
            policed += cause == Cause::policer ? 1 : 0;
            sent += 1;
            if (cause == Cause::accepted) {
                table.commit(time, flow, nullptr);
                table.grant(time, flow, nullptr, nullptr);
            }
            uint64_t& lowest = time < kCoreHz ? lowest_first : lowest_last;
            lowest = std::min(lowest, table.record(flow).level >> 16);
        }
        std::ostringstream text;
        text << "k=" << step << ": " << sent << " frames, " << policed
             << " policed, lowest level after a frame " << lowest_first << " then "
             << lowest_last << " bytes";
        check::note(text.str());
        CHECK_EQ(policed, 0L);
        CHECK(lowest_last + 2 >= lowest_first);
    }
}
