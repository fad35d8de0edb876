// ===========================================================================
// demapper_bench.cpp : demapper cases with payload words from the harness
// ===========================================================================
#include <algorithm>
#include <deque>
#include <map>
#include <memory>

#include "benches.h"
#include "scoreboard.h"

namespace vline {

namespace {

constexpr int kPortIndex      = 0x00;
constexpr int kPortData       = 0x01;
constexpr int kReceived       = 0x02;
constexpr int kCrcErrors      = 0x03;
constexpr int kLengthErrors   = 0x04;
constexpr int kSequenceErrors = 0x05;
constexpr int kDisabled       = 0x06;
constexpr int kHoldDelay      = 0x07;
constexpr int kStampErrors    = 0x08;
constexpr int kFull           = 0x14;
constexpr int kSquelch        = 0x15;
constexpr int kHeldFrames     = 0x30;
constexpr int kHoldBit        = 0x4;

// ---------------------------------------------------------------------------
// Line receiver model on the demapper's input
// ---------------------------------------------------------------------------
// Words come at the gearbox's pace (three or four cycles apart, eight more
// at each line frame start) or back to back.
class PayloadDriver {
public:
    explicit PayloadDriver(Bench& bench) : bench_(bench) {}

    struct Presented {
        mapper::PayloadWord word;
        bool                line_ok;
        int64_t             time;
        uint64_t            cycle;
        int64_t             frame;
        int                 index;
    };

    bool back_to_back = false;
    bool line_ok = true;
    std::vector<Presented> presented;

    // With keep cleared only the most recent words are kept, in recent.
    bool keep = true;
    std::deque<Presented> recent;

    void add(const PayloadFrame& frame)
    {
        for (int index = 0; index < mapper::kPayloadWords; ++index) {
            mapper::PayloadWord word;
            word.word = frame.words[index];
            word.frame_start = index == 0;
            word.first_header = frame.fho;
            items_.push_back(word);
            places_.push_back({added_, index});
        }
        added_ += 1;
    }
    bool idle() const { return items_.empty(); }

    void tick()
    {
        Vvline_top& pins = bench_.top();
        pins.direct_line_ok = line_ok;
        pins.direct_valid = 0;
        if (wait_ > 0) {
            wait_ -= 1;
            return;
        }
        if (items_.empty())
            return;
        const mapper::PayloadWord word = items_.front();
        const std::pair<int64_t, int> place = places_.front();
        items_.pop_front();
        places_.pop_front();
        pins.direct_valid = 1;
        pins.direct_word = word.word;
        pins.direct_frame_start = word.frame_start;
        pins.direct_fho = uint16_t(word.first_header);
        const Presented entry{word, line_ok, bench_.now(), bench_.core_cycles(), place.first,
                              place.second};
        if (keep)
            presented.push_back(entry);
        recent.push_back(entry);
        if (recent.size() > 16)
            recent.pop_front();
        count_ += 1;
        if (back_to_back)
            wait_ = 0;
        else
            wait_ = (count_ % 5 == 0 ? 3 : 2) + (items_.size() % 310 == 0 ? 8 : 0);
    }

private:
    Bench&                           bench_;
    std::deque<mapper::PayloadWord>  items_;
    std::deque<std::pair<int64_t, int>> places_;
    int64_t                          added_ = 0;
    int                              wait_ = 0;
    uint64_t                         count_ = 0;
};

}  // namespace

// ===========================================================================
// Cases
// ===========================================================================
int run_demapper_bench(uint64_t seed)
{
    Report report;
    Bench bench;
    bench.random.seed(seed);
    FrameFactory factory(seed + 3);
    PayloadQueue queue(factory);
    Egress egress(bench, factory);
    PayloadDriver driver(bench);
    mapper::Demapper model;
    auto& random = factory.random();

    bench.stop_framer_clock();
    bench.top().direct = 1;
    bench.top().eg_free = kPlentyFree;
    bench.add_agent([&] { driver.tick(); });
    bench.add_agent([&] { egress.tick(); });
    bench.power_on_reset();
    bench.wait_for([&] { return !bench.top().demapper_clearing; }, 5000);

    int64_t line_frame = 0;
    size_t modelled = 0;

    // sender_now as sampled by an agent, and the load delay found for it
    bool sampling = false;
    std::vector<uint64_t> sender_times;
    std::vector<uint64_t> sender_cycles;
    int sender_delay = -1;
    bench.add_agent([&] {
        if (!sampling)
            return;
        sender_times.push_back(bench.top().sender_now);
        sender_cycles.push_back(bench.core_cycles());
    });
    size_t delivered_before = 0;
    std::vector<mapper::DropFrame> expected;

    // Present line frames and let the words drain through the pipeline
    auto send_frames = [&](int count) {
        for (int index = 0; index < count; ++index)
            driver.add(queue.take(line_frame++));
        bench.wait_for([&] { return driver.idle(); }, 20000000);
        bench.cycles(40);
    };
    auto flush = [&] { send_frames(int((queue.size() + 309) / 310)); };
    auto run_model = [&] {
        for (; modelled < driver.presented.size(); ++modelled)
            model.push(driver.presented[modelled].word, driver.presented[modelled].line_ok);
        for (auto& frame : model.take())
            expected.push_back(frame);
    };
    auto fill = [&](int words, int disabled_share, bool errored) {
        const size_t target = queue.size() + size_t(words);
        while (queue.size() < target) {
            int flow = int(random() % 40);
            if (disabled_share > 0 && int(random() % 100) < disabled_share)
                flow = 40 + int(random() % 8);
            queue.push(factory.make(flow, random_length(random), errored && random() % 8 == 0));
            if (random() % 5 == 0)
                queue.push_idle(1 + int(random() % 6));
        }
    };
    auto counters_match = [&](Case& check) {
        const long pairs[5][2] = {
            {bench.read(8, kReceived), model.received},
            {bench.read(8, kCrcErrors), model.header_errors},
            {bench.read(8, kLengthErrors), model.length_errors},
            {bench.read(8, kSequenceErrors), model.sequence_errors},
            {bench.read(8, kDisabled), model.disabled_frames}};
        const char* names[5] = {"RECEIVED_FRAMES", "HEADER_CRC_ERRORS", "LENGTH_ERRORS",
                                "SEQUENCE_ERRORS", "DISABLED_DISCARDS"};
        for (int index = 0; index < 5; ++index)
            check.expect(pairs[index][0] == pairs[index][1],
                         format("%s %ld, model %ld", names[index], pairs[index][0],
                                pairs[index][1]));
    };
    auto compare = [&](Case& check) {
        run_model();
        compare_with_model(check, egress, delivered_before, expected);
        delivered_before = egress.delivered.size();
        expected.clear();
    };

    // -----------------------------------------------------------------------
    // Flow-to-port table through its index and data registers
    // -----------------------------------------------------------------------
    {
        Case check(report, "dm.flow_table_access", "interface 10");
        bench.write(8, kPortIndex, 0);
        for (int flow = 0; flow < 1024; ++flow) {
            const bool enable = flow < 40 || flow >= 48;
            egress.routes[size_t(flow)] = Route{enable, flow % 4};
            model.set_route(flow, enable, flow % 4);
            bench.write(8, kPortData, (enable ? 0x8000u : 0u) | uint32_t(flow % 4));
        }
        check.expect(bench.read(8, kPortIndex) == 0,
                     "FLOW_PORT_INDEX did not wrap to 0 after 1,024 writes");
        bench.write(8, kPortIndex, 38);
        for (int flow = 38; flow < 50; ++flow) {
            const uint32_t value = bench.read(8, kPortData);
            const uint32_t wanted = (egress.routes[size_t(flow)].enable ? 0x8000u : 0u) |
                                    uint32_t(flow % 4);
            check.expect(value == wanted, format("flow %d reads %08x, written %08x", flow, value,
                                                 wanted));
        }
        check.expect(bench.read(8, kPortIndex) == 50, "FLOW_PORT_INDEX not advanced by reads");
        check.expect(!bench.bus_error, "a register access was not acknowledged");
    }

    // -----------------------------------------------------------------------
    // Hold delay and the egress hold counters through the register bus
    // -----------------------------------------------------------------------
    {
        Case check(report, "dm.hold_registers", "interface 10");
        const uint32_t reset_value = bench.read(8, kHoldDelay);
        check.expect(reset_value == 6500, format("HOLD_DELAY reads %u after reset", reset_value));
        const uint32_t writes[] = {0, 65535, 0xFFFF0000u | 1234, 6500};
        for (uint32_t value : writes) {
            bench.write(8, kHoldDelay, value);
            const uint32_t read = bench.read(8, kHoldDelay);
            check.expect(read == (value & 0xFFFF),
                         format("HOLD_DELAY reads %08x after writing %08x", read, value));
        }
        check.expect(bench.read(8, kStampErrors) == 0, "STAMP_RANGE_ERRORS not zero after reset");

        // Each port's three counters carry their own pattern.
        Vvline_top& pins = bench.top();
        for (int port = 0; port < 4; ++port) {
            pins.eg_held_frames[port] = 0x10000001u + 0x00100000u * uint32_t(port);
            pins.eg_held_late[port] = 0x20000002u + 0x00010000u * uint32_t(port);
            pins.eg_hold_queue_full[port] = 0x30000003u + 0x00001000u * uint32_t(port);
        }
        for (int port = 0; port < 4; ++port)
            for (int counter = 0; counter < 3; ++counter) {
                const uint32_t wanted = counter == 0 ? pins.eg_held_frames[port]
                                      : counter == 1 ? pins.eg_held_late[port]
                                                     : pins.eg_hold_queue_full[port];
                const uint32_t read = bench.read(8, kHeldFrames + 4 * port + counter);
                check.expect(read == wanted, format("register %02x reads %08x, port %d drives %08x",
                                                    kHeldFrames + 4 * port + counter, read, port,
                                                    wanted));
            }
        for (int port = 0; port < 4; ++port) {
            pins.eg_held_frames[port] = 0;
            pins.eg_held_late[port] = 0;
            pins.eg_hold_queue_full[port] = 0;
        }
        check.expect(!bench.bus_error, "a register access was not acknowledged");
    }

    // -----------------------------------------------------------------------
    // Delineation from the FHO, frames across line frames, disabled flows
    // -----------------------------------------------------------------------
    {
        Case check(report, "dm.delineation_from_fho", "datasheet 6, 12.8");
        Case disabled(report, "dm.disabled_flows", "datasheet 6, interface 10");
        Case errored(report, "dm.errored_flag", "datasheet 7, 12.9");

        queue.push_tail(37, random);
        const uint32_t first = uint32_t(factory.count());
        fill(18000, 8, true);
        flush();
        compare(check);
        counters_match(check);

        int crossing = 0;
        int disabled_sent = 0;
        int errored_sent = 0;
        for (uint32_t serial = first; serial < factory.count(); ++serial) {
            const SentFrame& frame = factory.frame(serial);
            if (frame.last_line_word < 0)
                continue;
            crossing += frame.first_line_word / 1000 != frame.last_line_word / 1000;
            disabled_sent += !egress.routes[size_t(frame.flow)].enable;
            errored_sent += frame.errored && egress.routes[size_t(frame.flow)].enable;
        }
        int errored_seen = 0;
        for (const auto& frame : egress.delivered)
            errored_seen += frame.errored;
        check.expect(egress.delivered.size() > 50, "too few frames delivered");
        check.note(format("%zu frames, %d across line frames, FHO of the first line frame 37",
                          egress.delivered.size(), crossing));
        disabled.expect(long(bench.read(8, kDisabled)) == disabled_sent,
                        format("DISABLED_DISCARDS %u for %d frames of disabled flows",
                               bench.read(8, kDisabled), disabled_sent));
        for (const auto& frame : egress.delivered)
            disabled.expect(frame.serial < 0 ||
                                egress.routes[size_t(factory.frame(uint32_t(frame.serial)).flow)]
                                    .enable,
                            format("frame %lld of a disabled flow delivered",
                                   (long long)frame.serial));
        disabled.note(format("%d frames of disabled flows", disabled_sent));
        errored.expect(errored_seen == errored_sent,
                       format("%d frames with eg_errored, %d errored frames sent", errored_seen,
                              errored_sent));
        errored.note(format("%d errored frames", errored_sent));
        check.close();
        disabled.close();
        errored.close();
    }

    // -----------------------------------------------------------------------
    // Header CRC and length errors lose delineation until the next FHO
    // -----------------------------------------------------------------------
    {
        Case crc(report, "dm.header_crc_error", "datasheet 6, interface 10");
        flush();
        const uint32_t crc_first = uint32_t(factory.count());
        fill(400, 0, false);
        queue.push(factory.make(3, 200, false, Fault::crc));
        fill(1200, 0, false);
        queue.push(factory.make(6, 700, false, Fault::crc));
        fill(900, 0, false);
        const uint32_t crc_before = bench.read(8, kCrcErrors);
        const size_t crc_from = egress.delivered.size();
        flush();
        compare(crc);
        counters_match(crc);
        crc.expect(bench.read(8, kCrcErrors) - crc_before == 2,
                   "HEADER_CRC_ERRORS did not count two");
        int lost = 0;
        for (uint32_t serial = crc_first; serial < factory.count(); ++serial) {
            const SentFrame& frame = factory.frame(serial);
            bool seen = false;
            for (size_t index = crc_from; index < egress.delivered.size(); ++index)
                seen = seen || egress.delivered[index].serial == int64_t(serial);
            lost += !seen && frame.fault == Fault::none && egress.routes[size_t(frame.flow)].enable;
        }
        crc.note(format("%d good frames lost until the next FHO", lost));

        Case length(report, "dm.header_length_error", "datasheet 6, interface 10");
        const uint32_t length_before = bench.read(8, kLengthErrors);
        fill(300, 0, false);
        queue.push(factory.make(5, 100, false, Fault::length_low));
        fill(700, 0, false);
        queue.push(factory.make(9, 1400, false, Fault::length_high));
        fill(700, 0, false);
        queue.push(factory.make(13, 64, false, Fault::length_zero));
        fill(900, 0, false);
        flush();
        compare(length);
        counters_match(length);
        length.expect(bench.read(8, kLengthErrors) - length_before == 3,
                      "LENGTH_ERRORS did not count three");
        crc.close();
        length.close();
    }

    // -----------------------------------------------------------------------
    // Sequence errors
    // -----------------------------------------------------------------------
    {
        Case check(report, "dm.sequence_errors", "interface 10");
        const uint32_t before = bench.read(8, kSequenceErrors);
        // Flows 48 to 55 carry no traffic before this case, and flow 52 none
        // until its wrap
        flush();
        auto own_traffic = [&](int frames) {
            static const int flows[] = {48, 49, 50, 51, 53, 54, 55};
            for (int index = 0; index < frames; ++index)
                queue.push(factory.make(flows[random() % 7], random_length(random), false));
        };
        auto plant = [&](int flow, int step) {
            own_traffic(6);
            factory.set_sequence(flow, factory.sequence(flow) + step);
            queue.push(factory.make(flow, random_length(random), false));
            own_traffic(3);
            queue.push(factory.make(flow, random_length(random), false));
        };
        own_traffic(6);
        plant(48, 5);
        plant(49, -2);
        plant(50, 0x800);
        plant(51, 1);

        // A flow that reaches 4,095 continues at 0 without an error
        own_traffic(3);
        factory.set_sequence(52, kSequenceMask);
        for (int index = 0; index < 3; ++index)
            queue.push(factory.make(52, 64 + int(random() % 100), false));
        own_traffic(6);
        flush();
        compare(check);
        counters_match(check);
        check.expect(bench.read(8, kSequenceErrors) - before == 5,
                     format("SEQUENCE_ERRORS counted %u for 5 planted breaks",
                            bench.read(8, kSequenceErrors) - before));
        check.note("a gap, a repeat, a jump by half the range, a skip of one, a jump to "
                   "4,095 and its wrap");
    }

    // -----------------------------------------------------------------------
    // Words back to back, one per cycle
    // -----------------------------------------------------------------------
    {
        Case check(report, "dm.back_to_back_words", "datasheet 12.8");
        driver.back_to_back = true;
        fill(1500, 5, true);
        flush();
        driver.back_to_back = false;
        compare(check);
        counters_match(check);
    }

    // -----------------------------------------------------------------------
    // Room check against eg_free
    // -----------------------------------------------------------------------
    {
        Case check(report, "dm.room_check", "datasheet 6.2 and 12.9, interface 10");
        flush();
        run_model();
        expected.clear();
        delivered_before = egress.delivered.size();

        // Port 1 has room for 20 words, port 2 for none
        const uint64_t free_words[4] = {0x1FFF, 20, 0, 0x1FFF};
        uint64_t free_bus = 0;
        for (int port = 0; port < 4; ++port)
            free_bus |= free_words[port] << (13 * port);
        bench.top().eg_free = free_bus;
        uint32_t full_before[4];
        for (int port = 0; port < 4; ++port)
            full_before[port] = bench.read(8, kFull + 8 * port);

        std::vector<uint32_t> serials;
        const int lengths[] = {160, 161, 153, 168, 128, 129, 64, 1522, 152, 159, 120, 113, 121};
        for (int round = 0; round < 3; ++round)
            for (int length : lengths)
                for (int port = 0; port < 4; ++port) {
                    SentFrame& frame = factory.make(4 * int(random() % 10) + port, length, false);
                    serials.push_back(frame.serial);
                    queue.push(frame);
                    queue.push_idle(int(random() % 3));
                }
        send_frames(int(queue.size() / 310) + 2);
        run_model();
        expected.clear();

        std::map<uint32_t, int> seen;
        for (size_t index = delivered_before; index < egress.delivered.size(); ++index)
            if (egress.delivered[index].matches)
                seen[uint32_t(egress.delivered[index].serial)] += 1;
        int discards[4] = {0, 0, 0, 0};
        for (uint32_t serial : serials) {
            const SentFrame& frame = factory.frame(serial);
            const int port = frame.flow % 4;
            const int words = (frame.length + 7) / 8;
            // the demapper keeps five words for the descriptor and the lag of eg_free
            const bool fits = uint64_t(words) + 5 <= free_words[port];
            discards[port] += !fits;
            const int count = seen.count(serial) ? seen[serial] : 0;
            check.expect(count == (fits ? 1 : 0),
                         format("port %d with %llu free words: frame of %d words delivered %d "
                                "times", port, (unsigned long long)free_words[port], words, count));
        }
        for (int port = 0; port < 4; ++port) {
            const uint32_t counted = bench.read(8, kFull + 8 * port) - full_before[port];
            check.expect(counted == uint32_t(discards[port]),
                         format("FULL_DISCARDS of port %d counted %u, %d frames did not fit", port,
                                counted, discards[port]));
        }
        bench.top().eg_free = kPlentyFree;
        delivered_before = egress.delivered.size();
        check.note("a frame of ceil(L/8) words needs five more free words");
    }

    // -----------------------------------------------------------------------
    // Squelch while line_ok is low
    // -----------------------------------------------------------------------
    {
        Case cut(report, "dm.squelch_cut_frame", "datasheet 8, interface 10");
        Case arrived(report, "dm.squelch_arriving_frames", "datasheet 6, 8");
        uint32_t squelch_before[4];
        for (int port = 0; port < 4; ++port)
            squelch_before[port] = bench.read(8, kSquelch + 8 * port);

        // A long frame is cut part-way, then the line is silent until a new
        // line frame whose first words continue a frame never seen
        fill(300, 0, false);
        SentFrame& victim = factory.make(2, 1500, false);
        queue.push(victim);
        driver.add(queue.take(line_frame++));
        driver.add(queue.take(line_frame++));
        const size_t aborts_before = egress.aborts.size();
        bench.wait_for([&] { return egress.writing(2) && egress.open_length(2) == 1500; }, 20000);
        bench.cycles(60);
        driver.line_ok = false;
        const int64_t fall = bench.now();
        bench.wait_for([&] { return driver.idle(); }, 20000);
        bench.cycles(100);
        const size_t words_before = egress.eg_words;
        bench.cycles(200);
        const size_t words_after = egress.eg_words;
        const int64_t rise = bench.now();
        driver.line_ok = true;
        queue.push_tail(23, random);
        fill(900, 0, false);
        flush();
        run_model();

        bool aborted = false;
        for (size_t index = aborts_before; index < egress.aborts.size(); ++index)
            aborted = aborted || (egress.aborts[index].port == 2 && egress.aborts[index].open &&
                                  egress.aborts[index].time >= fall);
        cut.expect(aborted, "frame in progress on port 2 not aborted");
        cut.expect(words_after == words_before, "words delivered while line_ok was low");
        for (const auto& frame : egress.delivered)
            cut.expect(frame.serial != victim.serial, "the cut frame was delivered");
        uint32_t squelch_mid[4];
        for (int port = 0; port < 4; ++port) {
            squelch_mid[port] = bench.read(8, kSquelch + 8 * port);
            cut.expect(squelch_mid[port] - squelch_before[port] == (port == 2 ? 1u : 0u),
                       format("SQUELCH_DISCARDS of port %d counted %u", port,
                              squelch_mid[port] - squelch_before[port]));
        }
        compare_with_model(cut, egress, delivered_before, expected);
        delivered_before = egress.delivered.size();
        expected.clear();
        cut.note(format("line_ok low for %.2f us", double(rise - fall) / kUs));

        // A whole line frame arrives while line_ok is low. The frame running
        // into it is cut, and those starting in it arrive while squelched.
        const uint32_t first_low = uint32_t(factory.count());
        fill(1100, 0, false);
        send_frames(2);
        const int64_t low_frame = line_frame;
        driver.line_ok = false;
        driver.add(queue.take(line_frame++));
        bench.wait_for([&] { return driver.idle(); }, 20000);
        bench.cycles(40);
        driver.line_ok = true;
        fill(900, 0, false);
        flush();
        run_model();

        int wanted[4] = {0, 0, 0, 0};
        for (uint32_t serial = first_low; serial < factory.count(); ++serial) {
            const SentFrame& frame = factory.frame(serial);
            const int64_t head = frame.first_line_word / 1000;
            const int64_t tail = frame.last_line_word / 1000;
            if (head == low_frame || (head < low_frame && tail >= low_frame))
                wanted[frame.flow % 4] += 1;
        }
        int total = 0;
        for (int port = 0; port < 4; ++port) {
            const uint32_t counted = bench.read(8, kSquelch + 8 * port) - squelch_mid[port];
            total += wanted[port];
            arrived.expect(counted == uint32_t(wanted[port]),
                           format("SQUELCH_DISCARDS of port %d counted %u, %d frames arrived "
                                  "while squelched", port, counted, wanted[port]));
        }
        for (size_t index = delivered_before; index < egress.delivered.size(); ++index) {
            const int64_t serial = egress.delivered[index].serial;
            if (serial < 0)
                continue;
            const SentFrame& frame = factory.frame(uint32_t(serial));
            arrived.expect(frame.last_line_word / 1000 < low_frame ||
                               frame.first_line_word / 1000 > low_frame,
                           format("frame %lld on the line while squelched was delivered",
                                  (long long)serial));
        }
        compare_with_model(arrived, egress, delivered_before, expected);
        arrived.note(format("%d frames arrived while squelched", total));
        cut.close();
        arrived.close();
    }

    // -----------------------------------------------------------------------
    // Hold bit, barrier, stamp range, playout time and sender time
    // -----------------------------------------------------------------------
    {
        Case fields(report, "dm.hold_sideband", "datasheet 6.2 and 12.9, interface 10");
        Case playout(report, "dm.playout_time", "datasheet 6.2");
        Case sender(report, "dm.sender_now", "datasheet 6.2");
        flush();
        run_model();
        expected.clear();
        delivered_before = egress.delivered.size();
        const size_t delivered_from = delivered_before;
        const size_t presented_from = driver.presented.size();

        // Flows 60 to 63 held, 64 to 67 not, none of them seen since reset
        std::vector<bool> hold(1024, false);
        std::vector<bool> clear_before(1024, true);
        auto set_entry = [&](int flow, bool held) {
            hold[size_t(flow)] = held;
            bench.write(8, kPortIndex, uint32_t(flow));
            bench.write(8, kPortData, 0x8000u | (held ? uint32_t(kHoldBit) : 0u) | uint32_t(flow % 4));
            egress.routes[size_t(flow)] = Route{true, flow % 4};
            model.set_route(flow, true, flow % 4);
        };
        for (int flow = 60; flow < 68; ++flow)
            set_entry(flow, flow < 64);
        bench.write(8, kPortIndex, 61);
        const uint32_t entry = bench.read(8, kPortData);
        fields.expect(entry == (0x8000u | kHoldBit | 1u),
                      format("FLOW_PORT_DATA of flow 61 reads %08x", entry));

        sampling = true;

        struct Want {
            bool     hold;
            bool     barrier;
            uint32_t delay;
        };
        std::map<uint32_t, Want> wanted;
        int held_outside = 0;
        const uint32_t stamp_errors_before = bench.read(8, kStampErrors);
        auto segment = [&](int frames, uint32_t delay) {
            bench.write(8, kHoldDelay, delay);
            for (int index = 0; index < frames; ++index) {
                const int flow = 60 + int(random() % 8);
                const int pick = int(random() % 12);
                const int stamp = pick == 0 ? kStampOutside
                                : pick == 1 ? 0x1FFF
                                : pick == 2 ? 0x2001
                                : pick == 3 ? 0x3FFF
                                            : int(random() % 16383) - 8191;
                SentFrame& frame = factory.make(flow, random_length(random), false, Fault::none,
                                                stamp);
                const bool held = hold[size_t(flow)];
                wanted[frame.serial] = Want{held, held && clear_before[size_t(flow)], delay};
                clear_before[size_t(flow)] = !held;
                held_outside += held && (stamp & 0x3FFF) == kStampOutside;
                queue.push(frame);
                if (random() % 4 == 0)
                    queue.push_idle(1 + int(random() % 3));
            }
            flush();
        };
        segment(80, 6500);
        set_entry(60, false);
        set_entry(64, true);
        segment(80, 0);
        set_entry(60, true);
        set_entry(65, true);
        segment(80, 65535);
        bench.write(8, kHoldDelay, 6500);
        sampling = false;
        compare(fields);

        int64_t origin = -1;
        int checked = 0;
        int barriers = 0;
        for (size_t index = delivered_from; index < egress.delivered.size(); ++index) {
            const Delivered& frame = egress.delivered[index];
            if (!frame.matches || !wanted.count(uint32_t(frame.serial)))
                continue;
            const SentFrame& sent = factory.frame(uint32_t(frame.serial));
            const Want& want = wanted.at(uint32_t(frame.serial));
            const bool stamp_ok = sent.stamp != kStampOutside;
            fields.expect(frame.flow == sent.flow && frame.hold == want.hold &&
                              frame.barrier == want.barrier && frame.stamp_ok == stamp_ok,
                          format("frame %lld of flow %d: eg_flow %d, eg_hold %d, eg_barrier %d, "
                                 "eg_stamp_ok %d, expected %d, %d, %d", (long long)frame.serial,
                                 sent.flow, frame.flow, frame.hold, frame.barrier, frame.stamp_ok,
                                 want.hold, want.barrier, stamp_ok));
            barriers += want.barrier;
            if (!stamp_ok)
                continue;
            const uint32_t base = (uint32_t(4 * stamp_value(sent.stamp)) + want.delay +
                                   received_time(sent.header_frame, sent.header_word)) & kTimeMask;
            const uint32_t residual = (frame.playout - base) & kTimeMask;
            if (origin < 0)
                origin = residual;
            checked += 1;
            playout.expect(residual == uint32_t(origin),
                           format("frame %lld (line frame %lld, word %d, stamp %d, H %u): eg_playout "
                                  "%u, expected %u", (long long)frame.serial,
                                  (long long)sent.header_frame, sent.header_word,
                                  stamp_value(sent.stamp), want.delay, frame.playout,
                                  (base + uint32_t(origin)) & kTimeMask));
        }
        const uint32_t stamp_errors = bench.read(8, kStampErrors) - stamp_errors_before;
        fields.expect(stamp_errors == uint32_t(held_outside),
                      format("STAMP_RANGE_ERRORS counted %u, %d held frames with the code",
                             stamp_errors, held_outside));
        fields.expect(barriers >= 6, format("only %d barriers", barriers));
        fields.note(format("%zu frames, %d barriers, %d held with the out-of-range code",
                           wanted.size(), barriers, held_outside));
        playout.expect(checked > 150, format("only %d playout times checked", checked));
        playout.note(format("%d frames, H of 6,500, 0 and 65,535", checked));

        // sender_now is loaded with Tr of each word a fixed number of cycles
        // after the word is taken and counts up by one in between.
        int best_latency = -1;
        size_t best_errors = ~size_t(0);
        uint32_t best_offset = 0;
        for (int latency = 0; latency <= 6; ++latency) {
            size_t word = presented_from;
            size_t errors = 0;
            int64_t offset = -1;
            for (size_t sample = 0; sample < sender_cycles.size(); ++sample) {
                const uint64_t cycle = sender_cycles[sample];
                while (word + 1 < driver.presented.size() &&
                       driver.presented[word + 1].cycle + uint64_t(latency) <= cycle)
                    word += 1;
                const auto& last = driver.presented[word];
                if (last.cycle + uint64_t(latency) > cycle)
                    continue;
                const uint32_t value =
                    (uint32_t(sender_times[sample]) - received_time(last.frame, last.index) -
                     uint32_t(cycle - last.cycle)) & kTimeMask;
                if (offset < 0)
                    offset = value;
                errors += value != uint32_t(offset);
            }
            if (errors < best_errors) {
                best_errors = errors;
                best_latency = latency;
                best_offset = uint32_t(offset);
            }
        }
        sender.expect(best_errors == 0,
                      format("sender_now off its rule in %zu of %zu cycles at the best load delay "
                             "of %d cycles", best_errors, sender_cycles.size(), best_latency));
        sender.note(format("%zu cycles, loaded %d cycles after the word, offset %u",
                           sender_cycles.size(), best_latency, best_offset));
        if (best_errors == 0)
            sender_delay = best_latency;
        sender_times.clear();
        sender_cycles.clear();
        delivered_before = egress.delivered.size();
        fields.close();
        playout.close();
        sender.close();
    }

    // -----------------------------------------------------------------------
    // Barrier bit moved only by frames written into an egress buffer
    // -----------------------------------------------------------------------
    {
        Case check(report, "dm.barrier_written_frames", "datasheet 6.2");
        flush();
        run_model();
        expected.clear();
        const size_t delivered_from = egress.delivered.size();
        const uint32_t first = uint32_t(factory.count());
        const uint32_t full_before = bench.read(8, kFull + 8 * 2);
        const uint32_t disabled_before = bench.read(8, kDisabled);
        const uint32_t squelch_before = bench.read(8, kSquelch + 8 * 3);

        // Port 2 has room for 30 words, so 100-byte frames of flows 70, 74
        // and 78 are written and 1,000-byte ones refused. Flow 87 goes to
        // port 3 and has a frame cut by a line loss. None of them has been
        // seen since reset.
        bench.top().eg_free = (kPlentyFree & ~(uint64_t(0x1FFF) << 26)) | (uint64_t(30) << 26);
        std::map<uint32_t, bool> held_at;
        auto entry = [&](int flow, bool enable, bool held) {
            bench.write(8, kPortIndex, uint32_t(flow));
            bench.write(8, kPortData, (enable ? 0x8000u : 0u) | (held ? uint32_t(kHoldBit) : 0u) |
                                          uint32_t(flow % 4));
            egress.routes[size_t(flow)] = Route{enable, flow % 4};
        };
        auto send = [&](int flow, int length, bool held) -> SentFrame& {
            SentFrame& frame = factory.make(flow, length, false);
            held_at[frame.serial] = held;
            queue.push(frame);
            queue.push_idle(2);
            return frame;
        };

        // Written: the bits of flow 70 read 1, of 74, 78 and 87 read 0
        entry(70, true, false);
        entry(74, true, true);
        entry(78, true, true);
        entry(87, true, true);
        send(70, 100, false);
        send(74, 100, true);
        send(78, 100, true);
        send(87, 100, true);
        flush();

        // Refused for room, discarded as disabled, cut with eg_abort
        entry(70, true, true);
        entry(74, true, false);
        entry(78, false, false);
        entry(87, true, false);
        send(70, 1000, true);
        send(74, 1000, false);
        send(78, 100, false);
        flush();
        SentFrame& victim = send(87, 1500, false);
        driver.add(queue.take(line_frame++));
        driver.add(queue.take(line_frame++));
        const bool writing = bench.wait_for(
            [&] { return egress.writing(3) && egress.open_length(3) == 1500; }, 20000);
        check.expect(writing, "frame of flow 87 never seen on port 3");
        bench.cycles(60);
        driver.line_ok = false;
        bench.wait_for([&] { return driver.idle(); }, 20000);
        bench.cycles(100);
        driver.line_ok = true;
        flush();

        // Written with the hold bit set: the barrier follows the written
        // frames alone
        for (int flow : {70, 74, 78, 87})
            entry(flow, true, true);
        for (int flow : {70, 74, 78, 87})
            send(flow, 100, true);
        flush();
        bench.top().eg_free = kPlentyFree;
        run_model();
        expected.clear();
        delivered_before = egress.delivered.size();

        std::map<uint32_t, const Delivered*> seen;
        for (size_t index = delivered_from; index < egress.delivered.size(); ++index)
            if (egress.delivered[index].matches)
                seen[uint32_t(egress.delivered[index].serial)] = &egress.delivered[index];
        std::map<int, bool> clear_before;
        int written = 0;
        int skipped = 0;
        int barriers = 0;
        for (uint32_t serial = first; serial < factory.count(); ++serial) {
            const SentFrame& sent = factory.frame(serial);
            const bool held = held_at.at(serial);
            if (!clear_before.count(sent.flow))
                clear_before[sent.flow] = true;
            if (!seen.count(serial)) {
                skipped += 1;
                continue;
            }
            const Delivered& frame = *seen.at(serial);
            const bool barrier = held && clear_before[sent.flow];
            written += 1;
            barriers += barrier;
            check.expect(frame.hold == held && frame.barrier == barrier,
                         format("frame %u of flow %d: eg_hold %d, eg_barrier %d, expected %d, %d",
                                serial, sent.flow, frame.hold, frame.barrier, held, barrier));
            clear_before[sent.flow] = !held;
        }
        check.expect(written == 8 && skipped == 4,
                     format("%d frames written and %d not, expected 8 and 4", written, skipped));
        check.expect(!seen.count(victim.serial), "the cut frame of flow 87 was delivered");
        check.expect(bench.read(8, kFull + 8 * 2) - full_before == 2,
                     format("FULL_DISCARDS of port 2 counted %u, expected 2",
                            bench.read(8, kFull + 8 * 2) - full_before));
        check.expect(bench.read(8, kDisabled) - disabled_before == 1,
                     format("DISABLED_DISCARDS counted %u, expected 1",
                            bench.read(8, kDisabled) - disabled_before));
        check.expect(bench.read(8, kSquelch + 8 * 3) - squelch_before == 1,
                     format("SQUELCH_DISCARDS of port 3 counted %u, expected 1",
                            bench.read(8, kSquelch + 8 * 3) - squelch_before));
        check.note(format("%d frames written, %d barriers, 4 refused, discarded or cut",
                          written, barriers));
    }

    // -----------------------------------------------------------------------
    // Received time over 2^14 + 16 line frames
    // -----------------------------------------------------------------------
    // A frame count of w bits times 1,000 would move Tr at every 2^w line
    // frames for any w below 15, and 1,000 x 2^15 is a multiple of 2^18, so
    // this run tells the accumulator from every narrower count.
    {
        Case check(report, "dm.received_time_span", "datasheet 6.2");
        constexpr int64_t kFrames = (int64_t(1) << 14) + 16;
        flush();
        run_model();
        expected.clear();
        driver.back_to_back = true;
        driver.keep = false;

        // The agent outlives this block, so its state is shared with it.
        struct Watch {
            bool        on = true;
            int64_t     origin = -1;
            uint64_t    samples = 0;
            uint64_t    errors = 0;
            std::string first_error;
        };
        auto watch = std::make_shared<Watch>();
        const int delay = sender_delay;
        bench.add_agent([watch, delay, &bench, &driver] {
            if (!watch->on || delay < 0)
                return;
            const uint64_t cycle = bench.core_cycles();
            const PayloadDriver::Presented* last = nullptr;
            for (const auto& entry : driver.recent)
                if (entry.cycle + uint64_t(delay) <= cycle)
                    last = &entry;
            if (last == nullptr)
                return;
            const uint32_t value =
                (uint32_t(bench.top().sender_now) - received_time(last->frame, last->index) -
                 uint32_t(cycle - last->cycle)) & kTimeMask;
            if (watch->origin < 0)
                watch->origin = value;
            watch->samples += 1;
            if (value != uint32_t(watch->origin) && watch->errors++ == 0)
                watch->first_error = format("line frame %lld, word %d: sender_now %u, %u off the rule",
                                            (long long)last->frame, last->index,
                                            uint32_t(bench.top().sender_now),
                                            (value - uint32_t(watch->origin)) & kTimeMask);
        });
        const int64_t until = line_frame + kFrames;
        while (line_frame < until) {
            for (int index = 0; index < 64 && line_frame < until; ++index)
                driver.add(queue.take(line_frame++));
            bench.wait_for([&] { return driver.idle(); }, 1000000);
        }
        bench.cycles(40);
        watch->on = false;
        driver.back_to_back = false;
        check.expect(delay >= 0, "no load delay of sender_now from dm.sender_now to judge by");
        check.expect(watch->errors == 0,
                     format("sender_now off the rule in %llu of %llu cycles, first at %s",
                            (unsigned long long)watch->errors, (unsigned long long)watch->samples,
                            watch->first_error.c_str()));
        check.expect(watch->samples > uint64_t(kFrames) * 300,
                     format("only %llu cycles sampled", (unsigned long long)watch->samples));
        check.note(format("%lld line frames back to back, %llu cycles", (long long)kFrames,
                          (unsigned long long)watch->samples));
    }

    {
        Case check(report, "dm.egress_protocol", "datasheet 12.9");
        for (const auto& problem : egress.protocol)
            check.fail(problem);
        check.note(format("%zu frames, %zu words", egress.delivered.size(), egress.eg_words));
    }
    return report.finish();
}

}  // namespace vline
