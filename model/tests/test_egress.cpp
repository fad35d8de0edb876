// ===========================================================================
// test_egress.cpp : playout times, held queues and the egress buffer
// ===========================================================================
#include <map>
#include <sstream>

#include "card.h"
#include "check.h"
#include "egress.h"
#include "measure.h"
#include "scenarios.h"

using namespace mapper;

namespace {

// Port whose sender_now is the core time itself, recording every frame sent
struct Port {
    EgressPort port{[](uint64_t time) { return uint32_t(time) & kTimeMask; }};
    std::map<size_t, EgressPort::Sent> sent;
    std::vector<size_t> order;

    Port()
    {
        port.on_sent = [this](const EgressPort::Sent& frame) {
            sent[frame.tag] = frame;
            order.push_back(frame.tag);
        };
    }

    bool write(size_t tag, uint64_t first, uint64_t last, int flow, int length, bool hold,
               uint32_t playout = 0, bool stamp_ok = true, bool barrier = false)
    {
        EgressFrame frame;
        frame.tag = tag;
        frame.flow = flow;
        frame.length = length;
        frame.hold = hold;
        frame.playout = playout & kTimeMask;
        frame.stamp_ok = stamp_ok;
        frame.barrier = barrier;
        if (!port.start_frame(first, frame))
            return false;
        port.commit(last);
        return true;
    }
};

}  // namespace

// ---------------------------------------------------------------------------
// Received time and playout time
// ---------------------------------------------------------------------------
TEST(received_and_playout_time)
{
    CHECK_EQ(received_time(0, 0), uint32_t(8));
    CHECK_EQ(received_time(0, 1), uint32_t(11));
    CHECK_EQ(received_time(3, 4), uint32_t(3020));
    CHECK_EQ(received_time(3, 5), uint32_t(3024));
    CHECK_EQ(received_time(262, 0), uint32_t(262008));
    CHECK_EQ(received_time(263, 0), uint32_t(263008 - 262144));

    CHECK_EQ(playout_time(1000, -10, 6500), uint32_t(7460));
    CHECK_EQ(playout_time(2, -8191, 6500), uint32_t(262144 + 2 - 32764 + 6500));
    CHECK_EQ(playout_time(262000, 100, 6500), uint32_t(262000 + 400 + 6500 - 262144));

    // Due once sender_now reaches Tp, read as signed 18 bits across the wrap
    CHECK(playout_due(7460, 7460));
    CHECK(!playout_due(7459, 7460));
    CHECK(playout_due(262143, 262100));
    CHECK(playout_due(5, 262100));
    CHECK(!playout_due(262000, 5));
    CHECK_EQ(cycles_to_playout(262000, 5), uint32_t(149));
    CHECK_EQ(cycles_to_playout(10, 5), uint32_t(0));
}

// ---------------------------------------------------------------------------
// Hold rule
// ---------------------------------------------------------------------------
TEST(held_frame_leaves_at_playout)
{
    Port port;
    CHECK(port.write(1, 100, 200, 7, 1522, true, 5000));
    port.port.advance(20000);
    CHECK_EQ(port.sent[1].start, uint64_t(5000));
    CHECK_EQ(port.sent[1].end, uint64_t(5000 + 8 + 1522 - 1));
    CHECK(port.sent[1].held);
    CHECK_EQ(port.port.counters().held_frames, 1L);
    CHECK_EQ(port.port.counters().held_late, 0L);

    // Without the hold bit the frame leaves at once.
    CHECK(port.write(2, 20000, 20100, 8, 64, false));
    port.port.advance(30000);
    CHECK_EQ(port.sent[2].start, uint64_t(20100));
    CHECK(!port.sent[2].held);
}

TEST(held_frame_late_at_commit)
{
    // Already due when its last word is written: counted and sent at once
    Port port;
    CHECK(port.write(1, 4000, 5200, 7, 1522, true, 5000));
    port.port.advance(20000);
    CHECK_EQ(port.sent[1].start, uint64_t(5200));
    CHECK(port.sent[1].late);
    CHECK_EQ(port.port.counters().held_late, 1L);

    // Due in the commit cycle counts as late too.
    CHECK(port.write(2, 8000, 9000, 7, 64, true, 9000));
    port.port.advance(20000);
    CHECK_EQ(port.port.counters().held_late, 2L);

    // An out-of-range stamp is due at once and is not counted late.
    CHECK(port.write(3, 12000, 12200, 7, 64, true, 50000, false));
    port.port.advance(20000);
    CHECK_EQ(port.sent[3].start, uint64_t(12200));
    CHECK_EQ(port.port.counters().held_late, 2L);
}

TEST(shared_frame_yields_to_held_frame)
{
    // A shared frame of length Ls starts only when no held head falls due
    // within Ls + 32 byte times.
    Port port;
    CHECK(port.write(1, 100, 300, 7, 1522, true, 2000));
    CHECK(port.write(2, 400, 600, 9, 1500, false));
    port.port.advance(20000);
    CHECK_EQ(port.sent[1].start, uint64_t(2000));
    CHECK_EQ(port.sent[2].start, uint64_t(2000 + 1542));
    CHECK(port.order == std::vector<size_t>({1, 2}));

    // Due just beyond the shared frame and its gap: the shared frame goes.
    Port clear;
    CHECK(clear.write(1, 100, 300, 7, 1522, true, 600 + 1500 + 32));
    CHECK(clear.write(2, 400, 600, 9, 1500, false));
    clear.port.advance(20000);
    CHECK_EQ(clear.sent[2].start, uint64_t(600));
    CHECK_EQ(clear.sent[1].start, uint64_t(600 + 1500 + 32));

    // Due one byte time earlier: the shared frame waits.
    Port held;
    CHECK(held.write(1, 100, 300, 7, 1522, true, 600 + 1500 + 31));
    CHECK(held.write(2, 400, 600, 9, 1500, false));
    held.port.advance(20000);
    CHECK_EQ(held.sent[1].start, uint64_t(600 + 1500 + 31));
    CHECK(held.order == std::vector<size_t>({1, 2}));
}

TEST(held_heads_by_playout_time)
{
    // Two held flows due together leave in playout order, each behind the
    // frame on the wire.
    Port port;
    CHECK(port.write(1, 100, 300, 1, 1522, true, 3010));
    CHECK(port.write(2, 400, 600, 2, 1522, true, 3000));
    CHECK(port.write(3, 700, 900, 1, 64, true, 3020));
    port.port.advance(20000);
    CHECK(port.order == std::vector<size_t>({2, 1, 3}));
    CHECK_EQ(port.sent[2].start, uint64_t(3000));
    CHECK_EQ(port.sent[1].start, uint64_t(3000 + 1542));
    CHECK_EQ(port.sent[3].start, uint64_t(3000 + 2 * 1542));
}

TEST(held_queue_binding_and_full)
{
    // Ten held flows bind the ten queues; an eleventh goes to the shared
    // queue unheld and is counted.
    Port port;
    for (int flow = 0; flow < kHeldQueues; ++flow)
        CHECK(port.write(size_t(flow), 100 + 20 * uint64_t(flow), 110 + 20 * uint64_t(flow),
                         flow, 64, true, 10000));
    CHECK(port.write(10, 400, 410, 10, 64, true, 10000));
    CHECK_EQ(port.port.counters().hold_queue_full, 1L);
    port.port.advance(9000);
    CHECK_EQ(port.sent.size(), size_t(1));
    CHECK(!port.sent[10].held);

    // Once a queue has emptied it unbinds, and a new flow can take it.
    port.port.advance(20000);
    CHECK(port.write(11, 20000, 20010, 11, 64, true, 25000));
    CHECK_EQ(port.port.counters().hold_queue_full, 1L);
    port.port.advance(30000);
    CHECK(port.sent[11].held);
    CHECK_EQ(port.sent[11].start, uint64_t(25000));
}

TEST(hold_bit_changes_keep_order)
{
    // Hold cleared while the flow's queue still holds a frame: the next
    // frame joins that queue, due at once behind it.
    Port port;
    CHECK(port.write(1, 100, 300, 7, 1522, true, 5000));
    CHECK(port.write(2, 400, 600, 7, 1522, false));
    port.port.advance(20000);
    CHECK(port.order == std::vector<size_t>({1, 2}));
    CHECK_EQ(port.sent[2].start, uint64_t(5000 + 1542));
    CHECK(port.sent[2].held);

    // Hold set behind a shared frame of the flow: the barrier keeps the held
    // frame behind it, and the shared frame does not wait for the held one.
    Port barrier;
    CHECK(barrier.write(1, 100, 300, 8, 1522, false));
    CHECK(barrier.write(2, 400, 600, 7, 1522, false));
    CHECK(barrier.write(3, 700, 900, 7, 64, true, 900, true, true));
    barrier.port.advance(20000);
    CHECK(barrier.order == std::vector<size_t>({1, 2, 3}));
    CHECK_EQ(barrier.sent[3].start, uint64_t(300 + 2 * 1542));
}

TEST(line_down_sends_held_frames)
{
    Port port;
    CHECK(port.write(1, 100, 300, 1, 64, true, 9000));
    CHECK(port.write(2, 400, 600, 2, 64, true, 8000));
    port.port.set_line_ok(1000, false);
    port.port.advance(5000);
    CHECK(port.order == std::vector<size_t>({2, 1}));
    CHECK_EQ(port.sent[2].start, uint64_t(1000));
    CHECK_EQ(port.sent[1].start, uint64_t(1000 + 84));
}

TEST(egress_buffer_start_rule)
{
    // 4,096 words: a frame starts only while the room less one leaves
    // ceil(L / 8) + 5 words, and space returns in arrival order.
    Port port;
    size_t tag = 0;
    uint64_t time = 100;
    while (port.write(tag, time, time + 10, 1, 1522, true, 100000)) {
        tag += 1;
        time += 20;
    }
    CHECK_EQ(tag, size_t(21));
    CHECK_EQ(port.port.used_words(), 21 * 192);
    CHECK_EQ(port.port.counters().full_discards, 1L);

    // 63 words below the room: 464 bytes (58 words) fit, 465 do not.
    CHECK(!port.write(100, time, time + 10, 2, 465, false));
    CHECK(port.write(101, time + 20, time + 30, 2, 464, false));
    CHECK(!port.write(102, time + 40, time + 50, 2, 64, false));
    CHECK_EQ(port.port.counters().high_water, 21 * 192 + 59);

    // The shared frame has left, but its space waits behind the held ones.
    port.port.advance(50000);
    CHECK(port.sent.count(101) == 1);
    CHECK_EQ(port.port.counters().held_late, 0L);
    CHECK(!port.write(103, 50000, 50010, 2, 64, false));
    port.port.advance(150000);
    CHECK_EQ(port.sent.size(), size_t(22));
    CHECK(port.write(104, 150000, 150010, 2, 1522, false));
}

// ---------------------------------------------------------------------------
// Card: held flows at the far end
// ---------------------------------------------------------------------------
TEST(held_flow_keeps_steady_offset)
{
    // Review finding R1: on one far port a held k = 50 flow starts from idle
    // now and then beside a held k = 450 flow. The k = 450 flow leaves at its
    // deadline plus H and the path, less the stamp's floor of up to 3 cycles,
    // and later only behind a frame of the other held flow on the wire.
    const int64_t offset = kHoldDelay + 64 + 8 + 1522 - 1;
    for (bool beside : {false, true}) {
        for (uint32_t origin : {0u, 262000u}) {
            ScenarioBuilder builder("held pair");
            builder.timing().receive_origin = origin;
            builder.flow(0, 0, 450, -1, true, 1024);
            builder.contract_source(0, 450, 1522, 1, 3000000);
            if (beside) {
                builder.flow(1, 0, 50, -1, true, 1024);
                for (uint64_t start = 200000; start < 3000000; start += 700000)
                    builder.contract_source(1, 50, 1522, start, start + 300000);
            }
            Scenario scenario = builder.build(3200000);
            for (HostInput& host : scenario.hosts)
                host.hold = true;

            Card card(scenario.timing);
            scenario.load(card);
            card.run(scenario.end);

            int64_t low = INT64_MAX;
            int64_t high = INT64_MIN;
            long count = 0;
            for (const FrameResult& frame : card.frames()) {
                if (frame.input.flow != 0 || frame.delivered == kNever)
                    continue;
                CHECK(frame.held);
                const int64_t late = int64_t(frame.delivered) - int64_t(frame.deadline);
                low = std::min(low, late);
                high = std::max(high, late);
                count += 1;
            }
            std::ostringstream text;
            text << (beside ? "beside k = 50" : "alone") << ", origin " << origin << ": "
                 << count << " frames, offset " << low << " to " << high << " cycles";
            check::note(text.str());
            CHECK(count > 1700);
            CHECK(low >= offset - 3);
            CHECK(high <= offset + (beside ? 1542 : 0));
            CHECK_EQ(card.egress_counters(0).held_late, 0L);
            CHECK_EQ(card.egress_counters(0).hold_queue_full, 0L);
            CHECK_EQ(card.stamp_range_errors, 0L);
        }
    }
}
