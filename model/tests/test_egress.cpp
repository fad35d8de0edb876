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
    CHECK(playout_passed(7461, 7460));
    CHECK(!playout_passed(7460, 7460));
    CHECK(playout_passed(5, 262100));
    CHECK(!playout_passed(262000, 5));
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

    // Due in the commit cycle itself: sent at once, but Tp has not passed,
    // so it is not counted late.
    CHECK(port.write(2, 8000, 9000, 7, 64, true, 9000));
    port.port.advance(20000);
    CHECK_EQ(port.sent[2].start, uint64_t(9000));
    CHECK(!port.sent[2].late);
    CHECK_EQ(port.port.counters().held_late, 1L);

    // An out-of-range stamp is due at once and is not counted late.
    CHECK(port.write(3, 12000, 12200, 7, 64, true, 50000, false));
    port.port.advance(20000);
    CHECK_EQ(port.sent[3].start, uint64_t(12200));
    CHECK_EQ(port.port.counters().held_late, 1L);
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

TEST(shared_frame_deferral_limit)
{
    // Passed over since its first chance at 600, the shared frame starts
    // 1,542 byte times later although a held frame falls due within its
    // length, and that held frame waits behind it.
    Port port;
    CHECK(port.write(2, 100, 200, 7, 64, true, 1500));
    CHECK(port.write(3, 300, 400, 7, 64, true, 2200));
    CHECK(port.write(1, 500, 600, 9, 1522, false));
    port.port.advance(20000);
    CHECK(port.order == std::vector<size_t>({2, 1, 3}));
    CHECK_EQ(port.sent[2].start, uint64_t(1500));
    CHECK_EQ(port.sent[1].start, uint64_t(600 + kDeferralLimit));
    CHECK_EQ(port.sent[3].start, uint64_t(600 + kDeferralLimit + 1542));

    // A held head due when the limit runs out still goes first, and the
    // shared frame starts at the next moment when none is due.
    Port due;
    CHECK(due.write(2, 100, 200, 7, 64, true, 1500));
    CHECK(due.write(3, 250, 300, 7, 64, true, 600 + kDeferralLimit));
    CHECK(due.write(4, 350, 400, 7, 64, true, 3000));
    CHECK(due.write(1, 500, 600, 9, 1522, false));
    due.port.advance(20000);
    CHECK(due.order == std::vector<size_t>({2, 3, 1, 4}));
    CHECK_EQ(due.sent[1].start, uint64_t(600 + kDeferralLimit + 84));
    CHECK_EQ(due.sent[4].start, uint64_t(600 + kDeferralLimit + 84 + 1542));

    // Held frames of 1,522 bytes due every 2,500 byte times leave gaps of
    // 958, too short for the shared frame. With the limit it starts after
    // the first held frame, and the second waits 584 byte times for it.
    // Without a limit it waits until the held frames stop.
    for (bool limit : {true, false}) {
        Port gaps;
        if (!limit)
            gaps.port.set_deferral_limit(-1);
        for (int index = 0; index < 8; ++index)
            CHECK(gaps.write(size_t(10 + index), 100 + 20 * uint64_t(index),
                             110 + 20 * uint64_t(index), 7, 1522, true,
                             2000 + 2500 * uint32_t(index)));
        CHECK(gaps.write(1, 400, 600, 9, 1522, false));
        gaps.port.advance(40000);
        if (limit) {
            CHECK_EQ(gaps.sent[1].start, uint64_t(2000 + 1542));
            CHECK_EQ(gaps.sent[11].start, uint64_t(2000 + 2 * 1542));
            CHECK_EQ(gaps.sent[12].start, uint64_t(7000));
        } else {
            CHECK_EQ(gaps.sent[1].start, uint64_t(2000 + 7 * 2500 + 1542));
            CHECK_EQ(gaps.sent[11].start, uint64_t(4500));
        }
    }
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

TEST(barrier_head_neither_due_nor_looked_ahead)
{
    // Review finding R8: the barrier frame of flow 7 is already due at its
    // commit while an older shared frame of flow 9 waits behind the frame on
    // the wire. The shared frame leaves first, then the barrier frame.
    Port port;
    CHECK(port.write(1, 100, 300, 8, 1522, false));
    CHECK(port.write(2, 400, 600, 9, 1522, false));
    CHECK(port.write(3, 700, 900, 7, 64, true, 800, true, true));
    port.port.advance(20000);
    CHECK(port.order == std::vector<size_t>({1, 2, 3}));
    CHECK_EQ(port.sent[2].start, uint64_t(300 + 1542));
    CHECK_EQ(port.sent[3].start, uint64_t(300 + 2 * 1542));
    CHECK_EQ(port.port.counters().held_late, 1L);

    // A blocked head due soon does not hold the shared frame back either.
    Port ahead;
    CHECK(ahead.write(1, 100, 300, 8, 1522, false));
    CHECK(ahead.write(2, 400, 600, 9, 1522, false));
    CHECK(ahead.write(3, 700, 900, 7, 64, true, 2000, true, true));
    ahead.port.advance(20000);
    CHECK(ahead.order == std::vector<size_t>({1, 2, 3}));
    CHECK_EQ(ahead.sent[2].start, uint64_t(300 + 1542));
}

TEST(due_time_fixed_at_commit)
{
    // Review finding R9: sender_now jumps by 100,000 cycles at cycle 5,000,
    // as after a realignment. Frames committed before the jump keep their
    // local due times, and a frame committed after it takes the new time.
    const uint64_t jump = 5000;
    EgressPort port([jump](uint64_t time) {
        return uint32_t(time + (time >= jump ? 100000 : 0)) & kTimeMask;
    });
    std::map<size_t, EgressPort::Sent> sent;
    port.on_sent = [&](const EgressPort::Sent& frame) { sent[frame.tag] = frame; };
    auto write = [&](size_t tag, uint64_t first, uint64_t last, int flow, uint32_t playout) {
        EgressFrame frame;
        frame.tag = tag;
        frame.flow = flow;
        frame.length = 64;
        frame.hold = true;
        frame.playout = playout & kTimeMask;
        CHECK(port.start_frame(first, frame));
        port.commit(last);
    };
    write(1, 100, 200, 1, 8000);
    write(2, 300, 400, 2, 9000);
    write(3, 6000, 6100, 3, 100000 + 7000);
    port.advance(20000);
    CHECK_EQ(sent[1].start, uint64_t(8000));
    CHECK_EQ(sent[2].start, uint64_t(9000));
    CHECK_EQ(sent[3].start, uint64_t(7000));
    CHECK_EQ(port.counters().held_late, 0L);

    // A jump back in time does not make a frame late or early either.
    EgressPort back([jump](uint64_t time) {
        return uint32_t(time + 200000 - (time >= jump ? 4000 : 0)) & kTimeMask;
    });
    std::map<size_t, EgressPort::Sent> back_sent;
    back.on_sent = [&](const EgressPort::Sent& frame) { back_sent[frame.tag] = frame; };
    EgressFrame frame;
    frame.tag = 4;
    frame.flow = 4;
    frame.length = 64;
    frame.hold = true;
    frame.playout = (200000 + 6000) & kTimeMask;
    CHECK(back.start_frame(100, frame));
    back.commit(200);
    back.advance(20000);
    CHECK_EQ(back_sent[4].start, uint64_t(6000));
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

TEST(held_flow_beside_shared_traffic)
{
    // Review finding R6: a held k = 250 flow and an unheld k = 10 flow of
    // 1,522-byte frames on one far port. The held frames fall due every
    // 3,084 byte times and leave 1,542 between them, less than a shared
    // frame needs. With the deferral limit nothing is dropped, and a held
    // frame waits for at most one shared frame. Without it the shared frame
    // never starts and the buffer fills behind it.
    const int64_t offset = kHoldDelay + 64 + 8 + 1522 - 1;
    for (bool limit : {true, false}) {
        ScenarioBuilder builder("held beside shared");
        if (!limit)
            builder.timing().deferral_limit = -1;
        builder.flow(0, 0, 250, -1, true, 1024);
        builder.hold(0, true);
        builder.contract_source(0, 250, 1522, 1, 2500000);
        builder.flow(1, 0, 10, -1, true, 1024);
        builder.contract_source(1, 10, 1522, 1, 2500000);
        Scenario scenario = builder.build(2700000);
        Card card(scenario.timing);
        scenario.load(card);
        card.run(scenario.end);

        int64_t low = INT64_MAX;
        int64_t high = INT64_MIN;
        long held = 0;
        long shared = 0;
        long dropped = 0;
        for (const FrameResult& frame : card.frames()) {
            dropped += frame.egress_drop ? 1 : 0;
            if (frame.delivered == kNever)
                continue;
            if (frame.input.flow == 1) {
                shared += 1;
                continue;
            }
            const int64_t late = int64_t(frame.delivered) - int64_t(frame.deadline);
            low = std::min(low, late);
            high = std::max(high, late);
            held += 1;
        }
        std::ostringstream text;
        text << (limit ? "deferral limit" : "no limit") << ": " << held << " held, " << shared
             << " shared, " << dropped << " dropped, held offset " << low << " to " << high;
        check::note(text.str());
        if (limit) {
            CHECK(held > 800);
            CHECK(shared > 30);
            CHECK_EQ(dropped, 0L);
            CHECK(low >= offset - 3);
            CHECK(high <= offset + kDeferralLimit);
            CHECK(high > offset);
        } else {
            CHECK(dropped > 0);
        }
    }
}

TEST(barrier_bit_follows_written_frames)
{
    // Review finding R8: frames of flow 0 go to the shared queue, then the
    // far end disables the flow and sets its hold bit. The frames that are
    // not written leave the bit as it was, so the first held frame written
    // afterwards still carries the barrier.
    ScenarioBuilder builder("barrier bit");
    builder.flow(0, 0, 100, -1, true, 1024);
    builder.contract_source(0, 100, 1522, 1, 500000);
    Scenario scenario = builder.build(700000);
    HostInput route;
    route.kind = HostKind::route;
    route.flow = 0;
    route.time = 100001;
    route.enable = false;
    route.hold = true;
    scenario.hosts.push_back(route);
    route.time = 200001;
    route.enable = true;
    scenario.hosts.push_back(route);

    Card card(scenario.timing);
    scenario.load(card);
    card.run(scenario.end);
    long unheld = 0;
    long refused = 0;
    long barriers = 0;
    long held = 0;
    for (const FrameResult& frame : card.frames()) {
        if (frame.route_drop) {
            refused += 1;
            CHECK_EQ(held, 0L);
            continue;
        }
        if (frame.delivered == kNever)
            continue;
        if (!frame.held) {
            CHECK_EQ(held, 0L);
            unheld += 1;
            continue;
        }
        barriers += frame.barrier ? 1 : 0;
        CHECK_EQ(frame.barrier, held == 0);
        held += 1;
    }
    CHECK(unheld > 5);
    CHECK(refused > 5);
    CHECK(held > 5);
    CHECK_EQ(barriers, 1L);
}
