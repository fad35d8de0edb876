// ===========================================================================
// rx_bench.cpp : line receiver cases, with the demapper behind it
// ===========================================================================
#include <algorithm>

#include "benches.h"
#include "scoreboard.h"

namespace vline {

namespace {

// ---------------------------------------------------------------------------
// Register addresses
// ---------------------------------------------------------------------------
constexpr int kRxStatus       = 0x04;
constexpr int kOofCount       = 0x05;
constexpr int kClockLossCount = 0x06;
constexpr int kAlarmCount     = 0x07;
constexpr int kBipErrors      = 0x08;
constexpr int kLaneSkew       = 0x10;

constexpr int kReceived       = 0x02;
constexpr int kCrcErrors      = 0x03;
constexpr int kLengthErrors   = 0x04;
constexpr int kSequenceErrors = 0x05;
constexpr int kDisabled       = 0x06;
constexpr int kSquelch        = 0x15;

// Frame alignment word, bit 0 first on the wire
constexpr uint32_t kFaw = mapper::kAlignmentWord;

// ---------------------------------------------------------------------------
// Line state and payload words seen in the core domain
// ---------------------------------------------------------------------------
struct Level {
    int64_t time;
    int     value;
};

class LineMonitor {
public:
    explicit LineMonitor(Bench& bench) : bench_(bench) {}

    std::vector<Level>   in_frame{{0, 0}};
    std::vector<Level>   line_ok{{0, 0}};
    std::vector<int64_t> dw_times;
    bool                 record_words = false;
    std::vector<mapper::PayloadWord> words;

    void tick()
    {
        Vvline_top& pins = bench_.top();
        track(in_frame, pins.in_frame_core);
        track(line_ok, pins.rx_line_ok);
        if (pins.rx_dw_valid) {
            dw_times.push_back(bench_.now());
            if (record_words) {
                mapper::PayloadWord word;
                word.word = pins.rx_dw_word;
                word.frame_start = pins.rx_dw_frame_start != 0;
                word.first_header = pins.rx_dw_fho;
                words.push_back(word);
            }
        }
    }

    static int64_t change_after(const std::vector<Level>& levels, int value, int64_t after)
    {
        for (size_t index = 1; index < levels.size(); ++index)
            if (levels[index].time > after && levels[index].value == value)
                return levels[index].time;
        return -1;
    }

    static int changes_between(const std::vector<Level>& levels, int64_t from, int64_t to)
    {
        int count = 0;
        for (size_t index = 1; index < levels.size(); ++index)
            count += levels[index].time > from && levels[index].time <= to;
        return count;
    }

    int dw_between(int64_t from, int64_t to) const
    {
        int count = 0;
        for (int64_t time : dw_times)
            count += time > from && time <= to;
        return count;
    }

private:
    void track(std::vector<Level>& levels, int value)
    {
        if (levels.back().value != value)
            levels.push_back(Level{bench_.now(), value});
    }

    Bench& bench_;
};

// ---------------------------------------------------------------------------
// Traffic offered to the framer model
// ---------------------------------------------------------------------------
class Traffic {
public:
    Traffic(FrameFactory& factory, PayloadQueue& queue) : factory_(factory), queue_(queue) {}

    bool on = false;

    void fill()
    {
        auto& random = factory_.random();
        while (on && queue_.size() < 640) {
            if (random() % 6 == 0)
                queue_.push_idle(1 + int(random() % 12));
            int flow = int(random() % 16);
            const int pick = int(random() % 20);
            if (pick == 0)
                flow = 900 + int(random() % 2);
            else if (pick == 1)
                flow = 1023;
            queue_.push(factory_.make(flow, random_length(random), random() % 10 == 0));
        }
    }

private:
    FrameFactory& factory_;
    PayloadQueue& queue_;
};

// Flips bit b of lane l's overhead word in a line frame
void flip_overhead(mapper::LineFrame& frame, int lane, int bit)
{
    frame[size_t(bit / 4)] ^= 1u << (4 * lane + bit % 4);
}

// Writes lane l's nibbles of line words first to first + 3 with the FAW
void plant_faw(mapper::LineFrame& frame, int lane, int first)
{
    for (int nibble = 0; nibble < 4; ++nibble) {
        uint32_t& word = frame[size_t(first + nibble)];
        word = (word & ~(0xFu << (4 * lane))) | (((kFaw >> (4 * nibble)) & 0xF) << (4 * lane));
    }
}

double us(int64_t time)
{
    return double(time) / double(kUs);
}

// Time from one event to a later one, or "never" when it did not happen
std::string gap(int64_t later, int64_t earlier)
{
    return later < 0 ? std::string("never") : format("%.3f us", us(later - earlier));
}

}  // namespace

// ===========================================================================
// Cases
// ===========================================================================
int run_rx_bench(uint64_t seed)
{
    Report report;
    Bench bench;
    bench.random.seed(seed);
    FrameFactory factory(seed + 2);
    PayloadQueue queue(factory);
    LineSource source(bench, queue);
    Traffic traffic(factory, queue);
    Egress egress(bench, factory);
    LineMonitor monitor(bench);
    mapper::LineDeframer deframer;

    source.before_frame = [&](int64_t) { traffic.fill(); };
    source.deframer = &deframer;
    bench.set_lane_bits(&source);
    bench.set_framer_offset_ppm(60.0);
    bench.add_agent([&] { egress.tick(); });
    bench.add_agent([&] { monitor.tick(); });

    // Realignment cases run on a line without FAW patterns in the payload:
    // traffic stops at the fault, queued frames never reach the line, and
    // traffic returns once line_ok is high again
    bool resume_traffic = false;
    bench.add_agent([&] {
        if (resume_traffic && bench.top().rx_line_ok) {
            traffic.on = true;
            resume_traffic = false;
        }
    });
    auto pause_traffic = [&] {
        traffic.on = false;
        queue.clear();
        resume_traffic = true;
    };

    // Lane delays in bit periods, so lane l is d[l] - d[0] bits late
    const int delays[5] = {25, 2, 49, 13, 38};
    for (int lane = 0; lane < 5; ++lane)
        source.set_delay(lane, delays[lane]);

    std::vector<Window> windows;
    auto frame_start_time = [&](int64_t frame) {
        return source.time_of_word(frame * mapper::kLineFrameWords);
    };
    auto run_until_frame = [&](int64_t frame) {
        while (int64_t(source.frames.size()) <= frame)
            bench.cycles(100);
    };
    auto read_line = [&](int address) { return bench.read(7, address); };
    auto read_lanes = [&](int base, uint32_t* values) {
        for (int lane = 0; lane < 5; ++lane)
            values[lane] = read_line(base + lane);
    };
    auto read_squelch = [&](uint32_t* values) {
        for (int port = 0; port < 4; ++port)
            values[port] = bench.read(8, kSquelch + 8 * port);
    };
    auto in_frame_now = [&] { return bench.top().rx_line_ok != 0; };

    // -----------------------------------------------------------------------
    // Bring-up: routes, free space, alignment on an idle line
    // -----------------------------------------------------------------------
    bench.power_on_reset();
    bench.wait_for([&] { return !bench.top().demapper_clearing; }, 5000);
    mapper::Demapper model;
    bench.write(8, 0x00, 0);
    for (int flow = 0; flow < 1024; ++flow) {
        const bool enable = flow != 900 && flow != 901;
        egress.routes[size_t(flow)] = Route{enable, flow % 4};
        model.set_route(flow, enable, flow % 4);
        bench.write(8, 0x01, (enable ? 0x8000u : 0u) | uint32_t(flow % 4));
    }
    bench.top().eg_free = kPlentyFree;
    const bool started = bench.wait_for(in_frame_now, 60000);

    // -----------------------------------------------------------------------
    // Skew on every lane, payload and delivery against the model
    // -----------------------------------------------------------------------
    const uint32_t first_serial = uint32_t(factory.count());
    {
        Case deskew(report, "rx.deskew_each_lane", "datasheet 6, interface 9");
        Case payload(report, "rx.payload_vs_model", "datasheet 5.1, 12.8");
        Case delivery(report, "rx.delivery_vs_model", "datasheet 6, interface 10");

        deskew.expect(started, "not in frame within 480 us of reset");
        monitor.record_words = true;
        traffic.on = true;
        run_until_frame(int64_t(source.frames.size()) + 30);
        traffic.on = false;
        bench.cycles(4500);
        monitor.record_words = false;

        uint32_t skew[5], bip[5];
        read_lanes(kLaneSkew, skew);
        read_lanes(kBipErrors, bip);
        for (int lane = 0; lane < 5; ++lane) {
            deskew.expect(int32_t(skew[lane]) == delays[lane] - delays[0],
                          format("LANE_SKEW_%d reads %d, lane is %d bits late", lane,
                                 int32_t(skew[lane]), delays[lane] - delays[0]));
            deskew.expect(bip[lane] == 0, format("BIP_ERRORS_%d reads %u", lane, bip[lane]));
        }
        deskew.expect(read_line(kOofCount) == 0, "out of frame counted on a clean line");
        deskew.note(format("skew %+d %+d %+d %+d bits", delays[1] - delays[0],
                           delays[2] - delays[0], delays[3] - delays[0], delays[4] - delays[0]));

        // Payload words, frame by frame, from the first frame carrying traffic
        std::vector<mapper::PayloadWord> reference = deframer.take();
        auto frames_of = [](const std::vector<mapper::PayloadWord>& words) {
            std::vector<size_t> starts;
            for (size_t index = 0; index < words.size(); ++index)
                if (words[index].frame_start)
                    starts.push_back(index);
            return starts;
        };
        const std::vector<size_t> ours = frames_of(monitor.words);
        const std::vector<size_t> theirs = frames_of(reference);
        auto same_frame = [&](size_t a, size_t b) {
            if (a + 310 > monitor.words.size() || b + 310 > reference.size())
                return false;
            for (size_t index = 0; index < 310; ++index) {
                const auto& x = monitor.words[a + index];
                const auto& y = reference[b + index];
                if (x.word != y.word || x.frame_start != y.frame_start ||
                    (x.frame_start && x.first_header != y.first_header))
                    return false;
            }
            return true;
        };
        size_t anchor = ours.size();
        for (size_t index = 0; index < ours.size() && anchor == ours.size(); ++index)
            for (size_t word = ours[index]; word < ours[index] + 310 && word < monitor.words.size();
                 ++word)
                if (monitor.words[word].word != 0) {
                    anchor = index;
                    break;
                }
        size_t compared = 0;
        if (anchor < ours.size()) {
            size_t match = theirs.size();
            for (size_t index = 0; index < theirs.size(); ++index)
                if (same_frame(ours[anchor], theirs[index])) {
                    match = index;
                    break;
                }
            payload.expect(match < theirs.size(),
                           "first frame with traffic not in the model output");
            for (size_t index = anchor; index < ours.size() && match < theirs.size();
                 ++index, ++match) {
                if (ours[index] + 310 > monitor.words.size())
                    break;
                if (index + 1 < ours.size())
                    payload.expect(ours[index + 1] - ours[index] == 310,
                                   format("line frame %zu has %zu payload words", index,
                                          ours[index + 1] - ours[index]));
                if (!payload.expect(same_frame(ours[index], theirs[match]),
                                    format("line frame %zu differs from the model deframer",
                                           index)))
                    break;
                compared += 1;
            }
        }
        payload.expect(compared >= 28, format("only %zu line frames compared", compared));
        payload.note(format("%zu line frames of 310 words", compared));

        // Frames and counters against the model demapper on the same words
        for (const auto& word : reference)
            model.push(word, true);
        compare_with_model(delivery, egress, 0, model.take());
        const long counters[5][2] = {
            {bench.read(8, kReceived), model.received},
            {bench.read(8, kCrcErrors), model.header_errors},
            {bench.read(8, kLengthErrors), model.length_errors},
            {bench.read(8, kSequenceErrors), model.sequence_errors},
            {bench.read(8, kDisabled), model.disabled_frames}};
        const char* names[5] = {"RECEIVED_FRAMES", "HEADER_CRC_ERRORS", "LENGTH_ERRORS",
                                "SEQUENCE_ERRORS", "DISABLED_DISCARDS"};
        for (int index = 0; index < 5; ++index)
            delivery.expect(counters[index][0] == counters[index][1],
                            format("%s %ld, model %ld", names[index], counters[index][0],
                                   counters[index][1]));
        delivery.note(format("%zu frames, %ld of disabled flows", egress.delivered.size(),
                             model.disabled_frames));
        deskew.close();
        payload.close();
        delivery.close();
    }
    source.deframer = nullptr;
    traffic.on = true;

    // -----------------------------------------------------------------------
    // BIP-8 counting
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.bip8_count", "datasheet 5.2, interface 9");
        bench.cycles(2500);
        uint32_t before[5], after[5];
        read_lanes(kBipErrors, before);
        const int64_t target = int64_t(source.frames.size()) + 1;
        source.mutate = [&](int64_t frame, mapper::LineFrame& words) {
            if (frame != target)
                return;
            for (int bit : {20, 21, 22})
                flip_overhead(words, 1, bit);
            for (int bit : {29, 30})
                flip_overhead(words, 4, bit);
        };
        run_until_frame(target + 3);
        bench.cycles(2500);
        read_lanes(kBipErrors, after);
        const uint32_t wanted[5] = {0, 6, 0, 0, 2};
        for (int lane = 0; lane < 5; ++lane)
            check.expect(after[lane] - before[lane] == wanted[lane],
                         format("lane %d counted %u, expected %u", lane, after[lane] - before[lane],
                                wanted[lane]));
        check.note("3 BIP bits on lane 1, 2 parity bits on lane 4");
        source.mutate = nullptr;
    }

    // -----------------------------------------------------------------------
    // Three errored FAWs keep the frame
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.faw_three_errored", "datasheet 6");
        uint32_t before[5], after[5];
        read_lanes(kBipErrors, before);
        const uint32_t oof_before = read_line(kOofCount);
        const int64_t target = int64_t(source.frames.size()) + 1;
        source.mutate = [&](int64_t frame, mapper::LineFrame& words) {
            if (frame >= target && frame < target + 3)
                flip_overhead(words, 3, 5);
        };
        const int64_t from = bench.now();
        run_until_frame(target + 4);
        bench.cycles(2500);
        read_lanes(kBipErrors, after);
        check.expect(LineMonitor::changes_between(monitor.in_frame, from, bench.now()) == 0,
                     "in-frame changed");
        check.expect(LineMonitor::changes_between(monitor.line_ok, from, bench.now()) == 0,
                     "line_ok changed");
        check.expect(read_line(kOofCount) == oof_before, "OOF_COUNT changed");
        check.expect(after[3] - before[3] == 3,
                     format("lane 3 counted %u BIP-8 errors for 3 flipped FAW bits",
                            after[3] - before[3]));
        source.mutate = nullptr;
    }

    // -----------------------------------------------------------------------
    // Four errored FAWs: out of frame, alarm, realignment
    // -----------------------------------------------------------------------
    {
        Case oof(report, "rx.oof_after_four", "datasheet 6, interface 9");
        Case alarm(report, "rx.alarm_time_oof", "datasheet 8, requirements");
        Case two(report, "rx.in_frame_after_two", "datasheet 6");
        Case realign(report, "rx.realign_oof", "datasheet 8");

        const uint32_t oof_before = read_line(kOofCount);
        const uint32_t alarms_before = read_line(kAlarmCount);
        const uint32_t losses_before = read_line(kClockLossCount);
        pause_traffic();
        const int64_t target = int64_t(source.frames.size()) + 1;
        source.mutate = [&](int64_t frame, mapper::LineFrame& words) {
            if (frame >= target && frame < target + 4)
                flip_overhead(words, 3, 5);
        };
        run_until_frame(target + 8);
        bench.cycles(3000);
        source.mutate = nullptr;

        const int64_t first_bad = frame_start_time(target);
        const int64_t fourth_bad = frame_start_time(target + 3);
        const int64_t second_good = frame_start_time(target + 5);
        const int64_t fall = LineMonitor::change_after(monitor.in_frame, 0, first_bad - kUs);
        const int64_t alarm_at = LineMonitor::change_after(monitor.line_ok, 0, first_bad - kUs);
        const int64_t rise = LineMonitor::change_after(monitor.in_frame, 1, fall);

        oof.expect(fall >= fourth_bad && fall <= fourth_bad + kUs,
                   format("out of frame at %.3f us, fourth errored FAW at %.3f us", us(fall),
                          us(fourth_bad)));
        oof.expect(read_line(kOofCount) - oof_before == 1, "OOF_COUNT did not count one");
        oof.expect(read_line(kAlarmCount) - alarms_before == 1, "ALARM_COUNT did not count one");
        oof.expect(read_line(kClockLossCount) == losses_before, "CLOCK_LOSS_COUNT changed");

        // The fault can begin just after the last bit of the last good FAW
        // of lane 3 has reached the pins
        const int64_t fault = bench.framer_edge_time(
            source.edge_of_word((target - 1) * mapper::kLineFrameWords) + 15 + source.delay(3));
        alarm.expect(alarm_at > 0 && alarm_at - fault <= 32300 * kNs,
                     format("alarm %s after the fault began", gap(alarm_at, fault).c_str()));
        alarm.expect(alarm_at > 0 && alarm_at - fault <= 100 * kUs, "alarm later than 100 us");
        alarm.note(format("alarm %s after the fault, %s after the first errored FAW",
                          gap(alarm_at, fault).c_str(), gap(alarm_at, first_bad).c_str()));

        two.expect(rise >= second_good && rise <= second_good + kUs,
                   format("in frame at %.3f us, second good FAW at %.3f us", us(rise),
                          us(second_good)));

        const int64_t clean = fourth_bad + 32 * kNs;
        const int64_t resumed = egress.first_start_after(fall);
        realign.expect(resumed > 0 && resumed - clean <= 24300 * kNs,
                       format("delivery resumed %s after a clean line",
                              gap(resumed, clean).c_str()));
        realign.note(format("resumed %s after a clean line", gap(resumed, clean).c_str()));
        windows.push_back(Window{fall, rise + kLineFrameFs});

        // In frame only after two consecutive good FAWs, from a line without
        // any: an idle line with no FAW, then good, bad, good, good
        traffic.on = false;
        run_until_frame(int64_t(source.frames.size()) + 3);
        const int64_t quiet = int64_t(source.frames.size()) + 1;
        auto bad_faw = [&](int64_t frame) {
            const int64_t step = frame - quiet;
            return (step >= 0 && step < 6) || (step >= 9 && step < 13) || step == 14;
        };
        source.mutate = [&](int64_t frame, mapper::LineFrame& words) {
            if (bad_faw(frame))
                for (int lane = 0; lane < 5; ++lane)
                    flip_overhead(words, lane, 0);
        };
        run_until_frame(quiet + 18);
        bench.cycles(2000);
        source.mutate = nullptr;
        traffic.on = true;

        const int64_t first_rise = LineMonitor::change_after(monitor.in_frame, 1,
                                                             frame_start_time(quiet));
        const int64_t first_expected = frame_start_time(quiet + 7);
        two.expect(first_rise >= first_expected && first_rise <= first_expected + kUs,
                   format("from hunting: in frame at %.3f us, second good FAW at %.3f us",
                          us(first_rise), us(first_expected)));
        const int64_t second_rise = LineMonitor::change_after(monitor.in_frame, 1,
                                                              frame_start_time(quiet + 10));
        const int64_t second_expected = frame_start_time(quiet + 16);
        two.expect(second_rise >= second_expected && second_rise <= second_expected + kUs,
                   format("good, bad, good, good: in frame at %.3f us, expected after %.3f us",
                          us(second_rise), us(second_expected)));
        windows.push_back(Window{frame_start_time(quiet) - kLineFrameFs,
                                 frame_start_time(quiet + 18)});
        oof.close();
        alarm.close();
        two.close();
        realign.close();
    }

    // -----------------------------------------------------------------------
    // A bit slip on one lane
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.slip_one_lane", "datasheet 6, 8");
        run_until_frame(int64_t(source.frames.size()) + 2);
        uint32_t skew_before[5], skew_after[5], bip_before[5], bip_after[5];
        read_lanes(kLaneSkew, skew_before);
        read_lanes(kBipErrors, bip_before);
        const uint32_t oof_before = read_line(kOofCount);
        bench.cycles(300);
        const int64_t slip = bench.now();
        pause_traffic();
        source.slip(2, -1);
        bench.cycles(7000);
        const bool back = bench.wait_for(in_frame_now, 6000);
        bench.cycles(2500);
        read_lanes(kLaneSkew, skew_after);
        read_lanes(kBipErrors, bip_after);

        const int64_t alarm_at = LineMonitor::change_after(monitor.line_ok, 0, slip);
        const int64_t rise = LineMonitor::change_after(monitor.line_ok, 1, alarm_at);
        const int64_t resumed = egress.first_start_after(alarm_at);
        check.expect(alarm_at > 0 && alarm_at - slip <= 32100 * kNs,
                     format("alarm %s after the slip", gap(alarm_at, slip).c_str()));
        check.expect(back, "not back in frame");
        check.expect(read_line(kOofCount) - oof_before == 1, "OOF_COUNT did not count one");
        check.expect(int32_t(skew_after[2]) == int32_t(skew_before[2]) - 1,
                     format("LANE_SKEW_2 %d after the slip, %d before", int32_t(skew_after[2]),
                            int32_t(skew_before[2])));
        check.expect(bip_after[2] > bip_before[2], "no BIP-8 error on the slipped lane");
        for (int lane : {0, 1, 3, 4})
            check.expect(bip_after[lane] == bip_before[lane],
                         format("BIP-8 errors on lane %d", lane));
        check.expect(resumed > 0 && resumed - alarm_at <= 24300 * kNs,
                     format("delivery resumed %s after the alarm", gap(resumed, alarm_at).c_str()));
        check.note(format("alarm %s, in frame %s after the slip", gap(alarm_at, slip).c_str(),
                          gap(rise, slip).c_str()));
        windows.push_back(Window{slip, rise + kLineFrameFs});
    }

    // -----------------------------------------------------------------------
    // RDI received from the far end
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.rdi_received", "datasheet 5.2, interface 9");
        source.rdi = true;
        run_until_frame(int64_t(source.frames.size()) + 3);
        bench.cycles(1500);
        check.expect(bench.top().far_rdi_core == 1, "RDI not seen");
        check.expect((read_line(kRxStatus) >> 3) & 1, "RX_STATUS[3] clear while RDI is received");
        source.rdi = false;
        run_until_frame(int64_t(source.frames.size()) + 3);
        bench.cycles(1500);
        check.expect(bench.top().far_rdi_core == 0, "RDI still seen");
        check.expect(!((read_line(kRxStatus) >> 3) & 1), "RX_STATUS[3] set without RDI");
    }

    // Waits until a frame of at least 1,000 bytes is being written to a port
    auto long_frame_port = [&]() {
        int port = -1;
        bench.wait_for([&] {
            for (int candidate = 0; candidate < 4; ++candidate)
                if (egress.writing(candidate) && egress.open_length(candidate) >= 1000) {
                    port = candidate;
                    return true;
                }
            return false;
        }, 40000);
        return port;
    };

    // -----------------------------------------------------------------------
    // Loss of the forwarded clock
    // -----------------------------------------------------------------------
    {
        Case alarm(report, "rx.clock_loss_alarm", "datasheet 8, requirements");
        Case recovery(report, "rx.clock_loss_recovery", "datasheet 8");
        uint32_t squelch_before[4], squelch_after[4];
        read_squelch(squelch_before);
        const uint32_t losses_before = read_line(kClockLossCount);
        const uint32_t alarms_before = read_line(kAlarmCount);
        const size_t aborts_before = egress.aborts.size();

        const int port = long_frame_port();
        alarm.expect(port >= 0, "no long frame in progress");
        const int64_t stop = bench.now();
        bench.stop_framer_clock();
        bench.run_for(10 * kUs);
        const uint32_t status = read_line(kRxStatus);
        bench.run_for(10 * kUs);
        // The framer comes back part-way through a new line frame
        const int64_t restart = bench.now();
        pause_traffic();
        source.restart(bench.framer_edge(), 500);
        bench.start_framer_clock();
        const bool back = bench.wait_for(in_frame_now, 8000);
        bench.cycles(4000);
        read_squelch(squelch_after);

        const int64_t alarm_at = LineMonitor::change_after(monitor.line_ok, 0, stop);
        alarm.expect(alarm_at > 0 && alarm_at - stop <= 1030 * kNs,
                     format("alarm %s after the clock stopped", gap(alarm_at, stop).c_str()));
        alarm.expect(!((status >> 1) & 1) && ((status >> 2) & 1),
                     format("RX_STATUS %x while the clock is stopped", status));
        bool cut = false;
        for (size_t index = aborts_before; index < egress.aborts.size(); ++index)
            cut = cut || (egress.aborts[index].port == port && egress.aborts[index].open);
        alarm.expect(cut, format("frame in progress on port %d not aborted", port));
        for (int other = 0; other < 4; ++other)
            alarm.expect(squelch_after[other] - squelch_before[other] == (other == port ? 1u : 0u),
                         format("SQUELCH_DISCARDS of port %d counted %u", other,
                                squelch_after[other] - squelch_before[other]));
        alarm.expect(read_line(kClockLossCount) - losses_before == 1,
                     "CLOCK_LOSS_COUNT did not count one");
        alarm.expect(read_line(kAlarmCount) - alarms_before == 1, "ALARM_COUNT did not count one");
        alarm.note(format("alarm %s after the stop", gap(alarm_at, stop).c_str()));

        const int64_t rise = LineMonitor::change_after(monitor.line_ok, 1, restart);
        const int64_t resumed = egress.first_start_after(restart);
        recovery.expect(back && rise - restart <= 24500 * kNs,
                        format("alarm released %s after the clock returned",
                               gap(rise, restart).c_str()));
        recovery.expect(resumed > 0 && resumed - restart <= 32500 * kNs,
                        format("delivery resumed %s after the clock returned",
                               gap(resumed, restart).c_str()));
        recovery.note(format("alarm released after %s, delivery after %s",
                             gap(rise, restart).c_str(), gap(resumed, restart).c_str()));
        windows.push_back(Window{stop, rise + kLineFrameFs});
        alarm.close();
        recovery.close();
    }

    // -----------------------------------------------------------------------
    // Reset of the line receive domain alone, and a line frame whose FAW
    // starts in the first bit period after the release
    // -----------------------------------------------------------------------
    {
        Case mid(report, "rx.line_reset_mid_traffic", "datasheet 2.3, interface 9");
        Case first(report, "rx.line_reset_first_cycle", "datasheet 2.3, 8");
        std::string delays_seen;
        for (int offset = 0; offset < 16; ++offset) {
            uint32_t squelch_before[4], squelch_after[4];
            read_squelch(squelch_before);
            const size_t aborts_before = egress.aborts.size();
            const int port = long_frame_port();

            const int64_t assert_time = bench.now();
            bench.top().soft_line_rx = 1;
            pause_traffic();
            source.silence();
            for (int lane = 0; lane < 5; ++lane)
                source.set_delay(lane, 0);
            int64_t faw_time = -1;
            bench.on_line_release = [&, offset] {
                const int64_t edge = bench.framer_edge() + offset;
                source.restart(edge);
                faw_time = bench.framer_edge_time(edge);
            };
            bench.cycles(250);
            const uint32_t status = read_line(kRxStatus);
            const int64_t release_order = bench.now();
            bench.top().soft_line_rx = 0;
            bench.wait_for([&] { return faw_time >= 0; }, 100);
            bench.on_line_release = nullptr;
            const int64_t release = bench.line_release_time;
            const bool back = bench.wait_for(in_frame_now, 6000);
            const int64_t rise = LineMonitor::change_after(monitor.in_frame, 1, release);
            delays_seen += format("%s%s", offset ? " " : "", gap(rise, faw_time).c_str());
            first.expect(back && rise <= faw_time + kLineFrameFs + kUs,
                         format("FAW %d bit periods after the release: in frame %s after it",
                                offset, gap(rise, faw_time).c_str()));
            first.expect(rise >= faw_time + kLineFrameFs,
                         format("FAW %d bit periods after the release: in frame %s after it, "
                                "before the second FAW", offset, gap(rise, faw_time).c_str()));
            windows.push_back(Window{assert_time, rise + kLineFrameFs});
            if (offset != 0)
                continue;

            // Mid-traffic effects, checked on the first reset only
            bench.cycles(2500);
            read_squelch(squelch_after);
            const int64_t fall = LineMonitor::change_after(monitor.line_ok, 0, assert_time);
            mid.expect(port >= 0, "no long frame in progress");
            mid.expect(fall > 0 && fall - assert_time <= kUs,
                       format("line_ok fell %s after the reset", gap(fall, assert_time).c_str()));
            bool cut = false;
            for (size_t index = aborts_before; index < egress.aborts.size(); ++index)
                cut = cut || (egress.aborts[index].port == port && egress.aborts[index].open);
            mid.expect(cut, format("frame in progress on port %d not aborted", port));
            for (int other = 0; other < 4; ++other)
                mid.expect(squelch_after[other] - squelch_before[other] ==
                               (other == port ? 1u : 0u),
                           format("SQUELCH_DISCARDS of port %d counted %u", other,
                                  squelch_after[other] - squelch_before[other]));
            mid.expect((status >> 4) & 1, format("RX_STATUS %x during the reset", status));
            const int words = monitor.dw_between(assert_time + 8 * kCoreCycle, release);
            mid.expect(words == 0, format("%d payload words offered during the reset", words));
            uint32_t bip[5];
            read_lanes(kBipErrors, bip);
            for (int lane = 0; lane < 5; ++lane)
                mid.expect(bip[lane] == 0, format("BIP_ERRORS_%d %u after the reset", lane,
                                                  bip[lane]));
            mid.expect(read_line(kOofCount) == 0, "OOF_COUNT not cleared by the reset");
            const int64_t resumed = egress.first_start_after(release);
            mid.expect(resumed > 0 && resumed - release <= 24300 * kNs,
                       format("delivery resumed %s after the release",
                              gap(resumed, release).c_str()));
            mid.note(format("release %.2f us after the order, delivery %s after it",
                            us(release - release_order), gap(resumed, release).c_str()));
        }
        first.note("in frame after the first FAW: " + delays_seen);
        mid.close();
        first.close();
    }

    // -----------------------------------------------------------------------
    // Loss of the forwarded clock with traffic on the line throughout
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.clock_loss_random_payload", "datasheet 8, requirements");
        int slow = 0;
        int with_pattern = 0;
        int slow_with_pattern = 0;
        double worst = 0;
        const int trials = 40;
        for (int trial = 0; trial < trials; ++trial) {
            bench.cycles(1000 + bench.random() % 1000);
            const int64_t stop = bench.now();
            bench.stop_framer_clock();
            bench.run_for(5 * kUs);
            const int64_t restart = bench.now();
            const int64_t restart_edge = bench.framer_edge();
            bench.start_framer_clock();
            const bool back = bench.wait_for(in_frame_now, 8000);
            const int64_t rise = LineMonitor::change_after(monitor.line_ok, 1, restart);
            const int patterns = source.false_faws(restart_edge, bench.framer_edge());
            const bool late = !back || rise - restart > 24500 * kNs;
            slow += late;
            with_pattern += patterns > 0;
            slow_with_pattern += late && patterns > 0;
            if (back)
                worst = std::max(worst, us(rise - restart));
            check.expect(!late, format("trial %d: alarm released %s after the clock returned, %d "
                                       "FAW patterns in the payload while hunting", trial,
                                       gap(rise, restart).c_str(), patterns));
            check.expect(back && rise - stop <= 100 * kUs, "recovery beyond 100 us");
            windows.push_back(Window{stop, (back ? rise : bench.now()) + kLineFrameFs});
        }
        check.note(format("%d of %d trials over 24.5 us, worst %.3f us; FAW patterns while "
                          "hunting in %d trials, %d of them slow", slow, trials, worst,
                          with_pattern, slow_with_pattern));
    }

    // -----------------------------------------------------------------------
    // Every frame outside the events delivered once, intact and in order
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.delivery_outside_events", "datasheet 6, 8");
        run_until_frame(int64_t(source.frames.size()) + 2);
        traffic.on = false;
        run_until_frame(int64_t(source.frames.size()) + 3);
        bench.cycles(3000);
        DeliveryCheck rules;
        rules.first = first_serial;
        rules.last = uint32_t(factory.count() - 1);
        rules.windows = windows;
        check_delivery(check, bench, egress, factory, &source, rules);
        for (const auto& problem : egress.protocol)
            check.fail(problem);
        check.note(format("%d frames checked, %d lost in %zu event windows", rules.checked,
                          rules.lost, windows.size()));
        traffic.on = true;
    }

    // -----------------------------------------------------------------------
    // A FAW pattern in the payload while the receiver hunts
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.false_faw_realign", "datasheet 8");
        std::string results;
        for (int place : {700, 996}) {
            bench.top().soft_line_rx = 1;
            pause_traffic();
            source.silence();
            int64_t start_time = -1;
            int64_t start_frame = -1;
            bench.on_line_release = [&] {
                start_frame = int64_t(source.frames.size());
                source.restart(bench.framer_edge(), 600);
                start_time = bench.framer_edge_time(bench.framer_edge());
            };
            source.mutate = [&, place](int64_t frame, mapper::LineFrame& words) {
                if (frame == start_frame)
                    plant_faw(words, 2, place);
            };
            bench.cycles(250);
            bench.top().soft_line_rx = 0;
            bench.wait_for([&] { return start_time >= 0; }, 100);
            bench.on_line_release = nullptr;
            bench.wait_for(in_frame_now, 8000);
            source.mutate = nullptr;
            const int64_t rise = LineMonitor::change_after(monitor.in_frame, 1, start_time);
            check.expect(rise > 0 && rise - start_time <= 17 * kUs,
                         format("FAW pattern at line word %d of lane 2: in frame %s after "
                                "a clean line", place, gap(rise, start_time).c_str()));
            results += format("%sword %d: %s", results.empty() ? "" : ", ", place,
                              gap(rise, start_time).c_str());
            bench.cycles(2000);
        }
        check.note("in frame after " + results + " (requirement 100 us)");
    }

    // -----------------------------------------------------------------------
    // Deskew range, one lane at a time
    // -----------------------------------------------------------------------
    {
        Case check(report, "rx.deskew_range", "datasheet 6");
        traffic.on = false;
        queue.clear();
        std::string ranges;
        for (int lane : {1, 2, 3, 4}) {
            int low = 0;
            int high = 0;
            bool low_open = true;
            bool high_open = true;
            for (int step = 1; step <= 40 && (low_open || high_open); ++step)
                for (int sign : {-1, 1}) {
                    bool& open = sign < 0 ? low_open : high_open;
                    if (!open)
                        continue;
                    const int skew = sign * step;
                    bench.top().soft_line_rx = 1;
                    bench.cycles(20);
                    for (int other = 0; other < 5; ++other)
                        source.set_delay(other, 40 + (other == lane ? skew : 0));
                    bench.top().soft_line_rx = 0;
                    bool ok = bench.wait_for(in_frame_now, 5000);
                    if (ok) {
                        bench.cycles(1300);
                        ok = int32_t(read_line(kLaneSkew + lane)) == skew;
                    }
                    if (ok)
                        (sign < 0 ? low : high) = skew;
                    else
                        open = false;
                }
            check.expect(low <= -24 && high >= 24,
                         format("lane %d aligns from %d to %+d bits only", lane, low, high));
            ranges += format("%slane %d %d to %+d bits", ranges.empty() ? "" : ", ", lane, low,
                             high);
        }
        check.note(ranges);
    }

    return report.finish();
}

}  // namespace vline
