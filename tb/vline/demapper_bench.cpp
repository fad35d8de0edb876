// ===========================================================================
// demapper_bench.cpp : demapper cases with payload words from the harness
// ===========================================================================
#include <algorithm>
#include <deque>
#include <map>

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
constexpr int kFull           = 0x14;
constexpr int kSquelch        = 0x15;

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
    };

    bool back_to_back = false;
    bool line_ok = true;
    std::vector<Presented> presented;

    void add(const PayloadFrame& frame)
    {
        for (int index = 0; index < mapper::kPayloadWords; ++index) {
            mapper::PayloadWord word;
            word.word = frame.words[index];
            word.frame_start = index == 0;
            word.first_header = frame.fho;
            items_.push_back(word);
        }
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
        items_.pop_front();
        pins.direct_valid = 1;
        pins.direct_word = word.word;
        pins.direct_frame_start = word.frame_start;
        pins.direct_fho = uint16_t(word.first_header);
        presented.push_back(Presented{word, line_ok, bench_.now()});
        count_ += 1;
        if (back_to_back)
            wait_ = 0;
        else
            wait_ = (count_ % 5 == 0 ? 3 : 2) + (items_.size() % 310 == 0 ? 8 : 0);
    }

private:
    Bench&                           bench_;
    std::deque<mapper::PayloadWord>  items_;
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
    bench.top().eg_free = 0xFFFFFFFFFFFFull;
    bench.add_agent([&] { driver.tick(); });
    bench.add_agent([&] { egress.tick(); });
    bench.power_on_reset();
    bench.wait_for([&] { return !bench.top().demapper_clearing; }, 5000);

    int64_t line_frame = 0;
    size_t modelled = 0;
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
        factory.set_sequence(52, 0xFFF);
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
        const uint64_t free_words[4] = {0xFFF, 20, 0, 0xFFF};
        uint64_t free_bus = 0;
        for (int port = 0; port < 4; ++port)
            free_bus |= free_words[port] << (12 * port);
        bench.top().eg_free = free_bus;
        uint32_t full_before[4];
        for (int port = 0; port < 4; ++port)
            full_before[port] = bench.read(8, kFull + 8 * port);

        std::vector<uint32_t> serials;
        const int lengths[] = {160, 161, 153, 168, 128, 129, 64, 1522, 152, 159};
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
            // the demapper keeps a descriptor word and four words of margin
            // for the lag of eg_free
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
        bench.top().eg_free = 0xFFFFFFFFFFFFull;
        delivered_before = egress.delivered.size();
        check.note("a frame of ceil(L/8) words fits in as many free words");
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

    {
        Case check(report, "dm.egress_protocol", "datasheet 12.9");
        for (const auto& problem : egress.protocol)
            check.fail(problem);
        check.note(format("%zu frames, %zu words", egress.delivered.size(), egress.eg_words));
    }
    return report.finish();
}

}  // namespace vline
