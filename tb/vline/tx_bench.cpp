// ===========================================================================
// tx_bench.cpp : encapsulator, CRC-16 and line transmitter cases
// ===========================================================================
#include <algorithm>
#include <deque>
#include <map>

#include "benches.h"
#include "scoreboard.h"

namespace vline {

namespace {

// ---------------------------------------------------------------------------
// Queue manager model on the frame word port
// ---------------------------------------------------------------------------
class FrameWordDriver {
public:
    FrameWordDriver(Bench& bench, FrameFactory& factory) : bench_(bench), factory_(factory) {}

    void   send(uint32_t serial) { pending_.push_back(serial); }
    bool   idle() const { return pending_.empty(); }
    size_t pending() const { return pending_.size(); }
    double valid_chance = 0.9;

    // Deadline granted with a frame, given the core time of the grant
    std::function<uint32_t(const SentFrame&, uint32_t)> deadline_of;

    // Core cycle of the edge that took the last word of each frame
    std::map<uint32_t, uint64_t> completed;

    void tick()
    {
        Vvline_top& pins = bench_.top();
        if (valid_ && ready_before_) {
            const SentFrame& frame = factory_.frame(pending_.front());
            word_ += 1;
            if (word_ == frame.words.size()) {
                completed[frame.serial] = bench_.core_cycles();
                pending_.pop_front();
                granted_ -= 1;
                word_ = 0;
            }
            valid_ = false;
        }
        ready_before_ = pins.fw_ready != 0;

        // Grants in frame order, up to two frames ahead of the words, each
        // carrying the frame's deadline to the encapsulator's FIFO
        pins.gr_take = 0;
        if (granted_ < pending_.size() && granted_ < 3 && bench_.random() % 4 == 0) {
            SentFrame& frame = factory_.frame(pending_[granted_]);
            const uint32_t now = bench_.time_of(bench_.core_cycles());
            frame.deadline = (deadline_of ? deadline_of(frame, now) : now) & 0xFFFFFF;
            pins.gr_take = 1;
            pins.gr_deadline = frame.deadline;
            granted_ += 1;
        }

        // Valid is held until the word is taken
        if (!valid_ && granted_ > 0 && !pending_.empty())
            valid_ = std::uniform_real_distribution<double>(0, 1)(bench_.random) < valid_chance;
        pins.fw_valid = valid_;
        if (!valid_)
            return;

        const SentFrame& frame = factory_.frame(pending_.front());
        const bool last = word_ + 1 == frame.words.size();
        uint64_t data = frame.words[word_];

        // Bytes past L are not zero on this port, and the sideband fields are
        // driven with junk outside the beat they are valid with
        const int used = frame.length % 8;
        if (last && used != 0)
            data |= bench_.random() & ~((uint64_t(1) << (8 * used)) - 1);
        pins.fw_data = data;
        pins.fw_first = word_ == 0;
        pins.fw_last = last;
        pins.fw_flow = word_ == 0 ? frame.flow : int(bench_.random() & 0x3FF);
        pins.fw_length = word_ == 0 ? frame.length : int(bench_.random() & 0x7FF);
        pins.fw_errored = last ? frame.errored : int(bench_.random() & 1);
    }

private:
    Bench&                bench_;
    FrameFactory&         factory_;
    std::deque<uint32_t>  pending_;
    size_t                word_ = 0;
    size_t                granted_ = 0;
    bool                  valid_ = false;
    bool                  ready_before_ = false;
};

// Deadlines spread over the stamp range and beyond it, a third of them
// within 200 cycles of the grant to exercise the rounding near zero
uint32_t random_deadline(std::mt19937_64& random, uint32_t now)
{
    const int pick = int(random() % 9);
    int offset = 0;
    if (pick < 3)
        offset = int(random() % 401) - 200;
    else if (pick < 7)
        offset = int(random() % 65001) - 30000;
    else if (pick == 7)
        offset = int(random() % 20) + 32700 + int(random() % 200);
    else
        offset = -int(random() % 20) - 32700 - int(random() % 200);
    return (now + uint32_t(offset)) & 0xFFFFFF;
}

// ---------------------------------------------------------------------------
// Payload words taken by the line transmitter
// ---------------------------------------------------------------------------
struct Taken {
    uint64_t word;
    bool     boundary;
    uint64_t cycle;
};

class PayloadMonitor {
public:
    explicit PayloadMonitor(Bench& bench) : bench_(bench) {}

    std::vector<Taken>    taken;
    std::vector<uint64_t> starts;
    std::vector<std::pair<uint64_t, int>> rdi_sent;

    // Core cycle after the take of each frame's header, by frame serial
    std::map<uint32_t, uint64_t> header_cycle;

    void tick()
    {
        Vvline_top& pins = bench_.top();
        if (ready_) {
            if (!taken.empty() && taken.back().boundary && taken.back().word != 0 && !boundary_)
                header_cycle[uint32_t(word_)] = taken.back().cycle;
            taken.push_back(Taken{word_, boundary_, bench_.core_cycles()});
        }
        ready_ = pins.pw_ready != 0;
        word_ = pins.pw_word;
        boundary_ = pins.pw_boundary != 0;
        if (pins.enc_start)
            starts.push_back(bench_.core_cycles());
        if (rdi_sent.empty() || rdi_sent.back().second != pins.rdi_sent)
            rdi_sent.push_back({bench_.core_cycles(), pins.rdi_sent});
    }

    int rdi_sent_at(uint64_t cycle) const
    {
        int level = 0;
        for (const auto& change : rdi_sent)
            if (change.first <= cycle)
                level = change.second;
        return level;
    }

private:
    Bench&   bench_;
    bool     ready_ = false;
    uint64_t word_ = 0;
    bool     boundary_ = false;
};

// Role of each taken word in the expected stream
enum class Role { idle, header, data, unknown };

}  // namespace

// ===========================================================================
// Cases
// ===========================================================================
int run_tx_bench(uint64_t seed)
{
    Report report;
    Bench bench;
    bench.random.seed(seed);
    FrameFactory factory(seed + 1);
    bench.stop_framer_clock();

    // The core time passes its 24-bit wrap half-way through the traffic.
    bench.time_origin = 0x1000000 - 150000;
    bench.power_on_reset();

    // -----------------------------------------------------------------------
    // CRC-16 step against the model
    // -----------------------------------------------------------------------
    {
        Case check(report, "tx.crc16_module", "datasheet 5.3");
        Vvline_top& pins = bench.top();
        int vectors = 0;
        for (int index = 0; index < 20000; ++index) {
            uint64_t fields = bench.random() & 0xFFFFFFFFFFFFull;
            if (index < 48)
                fields = uint64_t(1) << index;
            else if (index == 48)
                fields = 0;
            pins.crc_seed = 0xFFFF;
            pins.crc_data = fields;
            pins.eval();
            const uint16_t expected = mapper::header_crc(fields << 16);
            if (!check.expect(pins.crc_out == expected,
                              format("fields %012llx: crc %04x, model %04x",
                                     (unsigned long long)fields, pins.crc_out, expected)))
                break;
            vectors += 1;
        }
        pins.crc_data = 0;
        pins.eval();
        check.expect(pins.crc_out != 0, "CRC of all-zero fields is zero, an idle word passes");
        check.note(format("%d vectors, idle CRC %04x", vectors, pins.crc_out));
    }

    // -----------------------------------------------------------------------
    // Traffic through the encapsulator into the line transmitter
    // -----------------------------------------------------------------------
    bench.wait_for([&] { return !bench.top().enc_clearing; }, 5000);

    FrameWordDriver driver(bench, factory);
    driver.deadline_of = [&](const SentFrame&, uint32_t now) {
        return random_deadline(bench.random, now);
    };
    PayloadMonitor monitor(bench);
    bench.add_agent([&] { driver.tick(); });
    bench.add_agent([&] { monitor.tick(); });

    // RDI requests: the harness level, then the demapper's TX_CONTROL path
    std::vector<std::pair<uint64_t, int>> rdi_wanted{{0, 0}};
    auto want_rdi = [&](int level) {
        if (rdi_wanted.back().second != level)
            rdi_wanted.push_back({bench.core_cycles(), level});
    };

    bench.capture_tx(true);
    std::vector<uint32_t> serials;
    uint64_t next_rdi_toggle = bench.core_cycles() + 2500;
    int rdi_level = 0;
    auto drive = [&](int frames, double load, int idle_pause) {
        for (int count = 0; count < frames; ++count) {
            SentFrame& frame = factory.make(random_flow(factory.random()),
                                            random_length(factory.random()),
                                            factory.random()() % 10 == 0);
            serials.push_back(frame.serial);
            driver.send(frame.serial);
            driver.valid_chance = load;
            while (driver.pending() > 2 || (count + 1 == frames && !driver.idle())) {
                bench.cycles(20);
                if (bench.core_cycles() >= next_rdi_toggle && !bench.top().rdi_from_demapper) {
                    rdi_level ^= 1;
                    bench.top().rdi_in = rdi_level;
                    want_rdi(rdi_level);
                    next_rdi_toggle += 2500 + bench.random() % 700;
                }
            }
            if (idle_pause > 0 && count % 7 == 6) {
                while (!driver.idle())
                    bench.cycles(20);
                bench.cycles(uint64_t(idle_pause));
            }
        }
    };

    drive(900, 0.95, 0);
    drive(140, 0.6, 2500);

    // RDI from the demapper: TX_CONTROL[0] with the local line alarm, then
    // cleared, then TX_CONTROL[1]
    bench.top().rdi_from_demapper = 1;
    want_rdi(1);
    drive(20, 0.9, 0);
    bench.write(7, 0x00, 0);
    want_rdi(0);
    drive(20, 0.9, 0);
    bench.write(7, 0x00, 2);
    want_rdi(1);
    drive(20, 0.9, 0);
    bench.write(7, 0x00, 1);
    want_rdi(1);
    bench.cycles(3000);
    bench.capture_tx(false);

    // -----------------------------------------------------------------------
    // Expected payload stream
    // -----------------------------------------------------------------------
    std::vector<Role> roles(monitor.taken.size(), Role::unknown);
    {
        Case headers(report, "tx.header_words", "datasheet 5.3, 4.9");
        Case data(report, "tx.data_and_padding", "datasheet 4.9");
        Case idles(report, "tx.idle_words", "datasheet 4.9, 12.7");
        Case complete(report, "tx.complete_before_start", "datasheet 4.9");
        Case starts(report, "tx.enc_start", "datasheet 12.6");
        Case stamps(report, "tx.stamp", "datasheet 5.3, 4.9");
        int stamp_counts[3] = {0, 0, 0};

        size_t position = 0;
        size_t frame_index = 0;
        size_t start_index = 0;
        int idle_count = 0;
        int idle_while_waiting = 0;
        uint64_t worst_wait = 0;
        int errored_frames = 0;
        const auto& taken = monitor.taken;

        while (position < taken.size() && frame_index < serials.size()) {
            const Taken& word = taken[position];
            const SentFrame& frame = factory.frame(serials[frame_index]);
            const bool waiting = driver.completed.count(frame.serial) != 0 &&
                                 driver.completed.at(frame.serial) < word.cycle;
            if (word.word == 0) {
                roles[position] = Role::idle;
                idle_count += 1;
                idles.expect(word.boundary, format("idle word %zu without pw_boundary", position));
                if (waiting) {
                    const uint64_t wait = word.cycle - driver.completed.at(frame.serial);
                    worst_wait = std::max(worst_wait, wait);
                    if (wait > 8) {
                        idle_while_waiting += 1;
                        idles.fail(format("idle word at cycle %llu while frame %u was complete "
                                          "for %llu cycles", (unsigned long long)word.cycle,
                                          frame.serial, (unsigned long long)wait));
                    }
                }
                position += 1;
                continue;
            }

            // Header, its stamp from D and the cycle after the take
            const uint32_t departure = bench.time_of(word.cycle);
            const int stamp = stamp_code(frame.deadline, departure);
            const uint64_t expected =
                header_word(frame.flow, frame.length, frame.sequence, frame.errored, stamp);
            const uint64_t no_stamp = ~(uint64_t(0x3FFF) << 50) & ~uint64_t(0xFFFF);
            roles[position] = Role::header;
            headers.expect((word.word & no_stamp) == (expected & no_stamp),
                           format("frame %zu (flow %d, L = %d, seq %d, errored %d): header "
                                  "%016llx, expected %016llx", frame_index, frame.flow,
                                  frame.length, frame.sequence, frame.errored,
                                  (unsigned long long)word.word, (unsigned long long)expected));
            stamps.expect(word.word == expected,
                          format("frame %zu: stamp %04llx, expected %04x for D - Ts = %d (D %06x, "
                                 "Ts %06x)", frame_index,
                                 (unsigned long long)(word.word >> 50), stamp,
                                 int32_t((frame.deadline - departure) << 8) >> 8, frame.deadline,
                                 departure));
            stamp_counts[stamp == kStampOutside ? 2 : stamp_value(stamp) < 0 ? 0 : 1] += 1;
            headers.expect(word.boundary, format("header %zu without pw_boundary", frame_index));
            errored_frames += frame.errored;
            complete.expect(waiting, format("frame %zu header taken at cycle %llu before its last "
                                            "word was written", frame_index,
                                            (unsigned long long)word.cycle));

            // Start pulse within two cycles of the header
            while (start_index < monitor.starts.size() && monitor.starts[start_index] < word.cycle)
                starts.fail(format("enc_start at cycle %llu without a header",
                                   (unsigned long long)monitor.starts[start_index++]));
            if (start_index < monitor.starts.size() &&
                monitor.starts[start_index] <= word.cycle + 2)
                start_index += 1;
            else
                starts.fail(format("no enc_start within two cycles of header %zu", frame_index));

            // Data words, the last padded with zeros
            for (size_t index = 0; index < frame.words.size(); ++index) {
                const size_t at = position + 1 + index;
                if (at >= taken.size()) {
                    data.fail(format("stream ends inside frame %zu", frame_index));
                    break;
                }
                roles[at] = Role::data;
                data.expect(taken[at].word == frame.words[index],
                            format("frame %zu word %zu: %016llx, expected %016llx", frame_index,
                                   index, (unsigned long long)taken[at].word,
                                   (unsigned long long)frame.words[index]));
                data.expect(!taken[at].boundary,
                            format("frame %zu data word %zu with pw_boundary", frame_index, index));
            }
            position += 1 + frame.words.size();
            frame_index += 1;
        }
        headers.expect(frame_index == serials.size(),
                       format("%zu of %zu frames found in the payload stream", frame_index,
                              serials.size()));
        for (size_t rest = position; rest < monitor.taken.size(); ++rest) {
            roles[rest] = Role::idle;
            idles.expect(monitor.taken[rest].word == 0 && monitor.taken[rest].boundary,
                         format("word %zu after the last frame is not an idle word", rest));
        }
        headers.note(format("%zu frames, %d errored", frame_index, errored_frames));
        stamps.note(format("%d negative, %d positive or zero, %d out of range", stamp_counts[0],
                           stamp_counts[1], stamp_counts[2]));
        data.note(format("%zu payload words", monitor.taken.size()));
        idles.note(format("%d idle words, longest wait for a header %llu cycles", idle_count,
                          (unsigned long long)worst_wait));
        starts.expect(start_index == monitor.starts.size() || frame_index < serials.size(),
                      format("%zu enc_start pulses for %zu headers", monitor.starts.size(),
                             frame_index));
        headers.close();
        data.close();
        idles.close();
        complete.close();
        starts.close();
        stamps.close();
    }

    // -----------------------------------------------------------------------
    // Line frames at the pins against the model framer
    // -----------------------------------------------------------------------
    {
        Case overhead(report, "tx.line_overhead", "datasheet 5.2");
        Case payload(report, "tx.line_payload_gearbox", "datasheet 5.1");
        Case rdi(report, "tx.rdi", "datasheet 5.2, 8");

        const auto& lane0 = bench.tx_bits[0];
        const size_t bits = lane0.size();
        const uint32_t pattern = mapper::kAlignmentWord;
        int64_t first = -1;
        for (size_t position = 0; position + 19 <= bits && first < 0; ++position) {
            bool match = true;
            for (int index = 0; index < 19 && match; ++index)
                match = lane0[position + size_t(index)] == ((pattern >> index) & 1);
            if (match)
                first = int64_t(position);
        }
        overhead.expect(first >= 0, "no FAW with lane number 0 found on lane 0");

        // Payload words of every captured frame, located in the taken stream
        const size_t frames = first < 0 ? 0 : (bits - size_t(first)) / 4000;
        std::vector<mapper::LineFrame> captured(frames);
        for (size_t frame = 0; frame < frames; ++frame)
            for (int line_word = 0; line_word < 1000; ++line_word) {
                uint32_t value = 0;
                for (int lane = 0; lane < 5; ++lane)
                    for (int index = 0; index < 4; ++index)
                        value |= uint32_t(bench.tx_bits[lane][size_t(first) + frame * 4000 +
                                                              size_t(4 * line_word + index)])
                                 << (4 * lane + index);
                captured[frame][size_t(line_word)] = value;
            }

        int64_t anchor_frame = -1;
        int64_t anchor_word = -1;
        for (size_t frame = 0; frame < frames && anchor_frame < 0; ++frame) {
            uint64_t words[mapper::kPayloadWords];
            mapper::gearbox_in(captured[frame], words);
            bool has_header = false;
            for (uint64_t word : words)
                has_header = has_header || word != 0;
            if (!has_header)
                continue;
            for (size_t start = 0; start + 310 <= monitor.taken.size(); ++start) {
                bool match = true;
                for (int index = 0; index < 310 && match; ++index)
                    match = monitor.taken[start + size_t(index)].word == words[index];
                if (match) {
                    anchor_frame = int64_t(frame);
                    anchor_word = int64_t(start);
                    break;
                }
            }
            payload.expect(anchor_frame >= 0,
                           format("payload of line frame %zu is not 310 consecutive taken words",
                                  frame));
            if (anchor_frame < 0)
                break;
        }

        const int first_count = frames > 0
            ? int((mapper::lane_overhead(captured[0], 0) >> 28) |
                  ((mapper::lane_overhead(captured[0], 1) >> 28) << 4))
            : 0;
        int checked = 0;
        int rdi_frames = 0;
        for (size_t frame = 0; frame < frames && anchor_frame >= 0; ++frame) {
            const int64_t start = anchor_word + (int64_t(frame) - anchor_frame) * 310;
            if (start < 0 || start + 310 > int64_t(monitor.taken.size()))
                continue;

            // Expected frame from the model's gearbox and overhead fields
            uint64_t words[mapper::kPayloadWords];
            int fho = -1;
            for (int index = 0; index < 310; ++index) {
                const size_t at = size_t(start + index);
                words[index] = monitor.taken[at].word;
                if (fho < 0 && (roles[at] == Role::idle || roles[at] == Role::header))
                    fho = index;
            }
            mapper::LineFrame expected{};
            mapper::gearbox_out(words, expected);

            const uint64_t frame_cycle = uint64_t(bench.tx_bit_time[size_t(first) + frame * 4000] /
                                                  kCoreCycle);
            int wanted = -1;
            int level = 0;
            bool steady = true;
            for (const auto& change : rdi_wanted) {
                if (change.first <= frame_cycle)
                    level = change.second;
                if (change.first + 900 > frame_cycle && change.first <= frame_cycle)
                    steady = false;
            }
            if (steady)
                wanted = level;

            const int count = (first_count + int(frame)) & 0xFF;
            for (int lane = 0; lane < 5; ++lane) {
                mapper::Overhead fields;
                fields.lane = lane;
                fields.rdi = wanted == 1;
                fields.parity = frame > 0 ? mapper::lane_parity(captured[frame - 1], lane) : 0;
                fields.common = mapper::common_nibble(lane, count, fho);
                const uint32_t word = mapper::overhead_word(fields);
                for (int cycle = 0; cycle < 8; ++cycle)
                    expected[size_t(cycle)] |= ((word >> (4 * cycle)) & 0xF) << (4 * lane);
            }

            for (int lane = 0; lane < 5; ++lane) {
                const uint32_t got = mapper::lane_overhead(captured[frame], lane);
                const uint32_t want = mapper::lane_overhead(expected, lane);
                auto field = [&](const char* name, int low, int width, Case& into) {
                    const uint32_t mask = ((1u << width) - 1) << low;
                    into.expect((got & mask) == (want & mask),
                                format("frame %zu lane %d %s %x, expected %x", frame, lane, name,
                                       (got & mask) >> low, (want & mask) >> low));
                };
                field("FAW", 0, 16, overhead);
                field("lane number", 16, 3, overhead);
                if (wanted >= 0)
                    field("RDI", 19, 1, rdi);
                if (frame > 0)
                    field("BIP-8", 20, 8, overhead);
                field(lane < 2 ? "frame count nibble" : "FHO nibble", 28, 4, overhead);
            }
            for (int line_word = 8; line_word < 1000; ++line_word) {
                const uint32_t got = captured[frame][size_t(line_word)];
                const uint32_t want = expected[size_t(line_word)];
                if (!payload.expect(got == want, format("frame %zu line word %d %05x, expected "
                                                        "%05x", frame, line_word, got, want)))
                    break;
            }

            if (wanted >= 0) {
                rdi_frames += wanted;
                const int sent = monitor.rdi_sent_at(frame_cycle + 500);
                rdi.expect(sent == wanted, format("frame %zu rdi_sent %d while RDI %d is sent",
                                                  frame, sent, wanted));
            }
            checked += 1;
        }
        overhead.expect(checked >= 100, format("only %d line frames compared", checked));
        overhead.note(format("%d line frames, first count %d", checked, first_count));
        payload.note(format("%d x 992 payload line words", checked));
        rdi.note(format("%d frames with RDI", rdi_frames));
        overhead.close();
        payload.close();
        rdi.close();
    }

    // -----------------------------------------------------------------------
    // Loopback of the transmit pins into the receiver and demapper
    // -----------------------------------------------------------------------
    {
        Case check(report, "tx.loopback_delivery", "datasheet 5, 6");
        Egress egress(bench, factory);
        bench.add_agent([&] { egress.tick(); });
        bench.top().eg_free = kPlentyFree;
        for (int flow = 0; flow < 1024; ++flow)
            egress.routes[size_t(flow)] = Route{true, flow % 4};
        bench.write(8, 0x00, 0);
        for (int flow = 0; flow < 1024; ++flow)
            bench.write(8, 0x01, 0x8000u | uint32_t(flow % 4));

        bench.top().loopback = 1;
        const bool aligned = bench.wait_for([&] { return bench.top().rx_line_ok != 0; }, 40000);
        check.expect(aligned, "receiver not in frame within 40,000 cycles of loopback");
        bench.cycles(2000);

        // Sender time against the core time while the line is up
        uint32_t lag_low = ~0u;
        uint32_t lag_high = 0;
        uint64_t lag_samples = 0;
        bench.add_agent([&] {
            if (!bench.top().rx_line_ok)
                return;
            const uint32_t lag =
                (bench.time_of(bench.core_cycles()) - bench.top().sender_now) & kTimeMask;
            lag_low = std::min(lag_low, lag);
            lag_high = std::max(lag_high, lag);
            lag_samples += 1;
        });

        // Over 2^18 cycles and 256 line frames, so both wrap
        DeliveryCheck rules;
        rules.delivered_from = egress.delivered.size();
        rules.first = uint32_t(factory.count());
        const uint64_t traffic_start = bench.core_cycles();
        drive(1300, 0.95, 0);
        rules.last = uint32_t(factory.count() - 1);
        bench.cycles(6000);
        check_delivery(check, bench, egress, factory, nullptr, rules);

        // The far end expects every flow's sequence from zero, so the first
        // frame of each flow here counts as a sequence error
        std::vector<int> expected_sequence(1024, 0);
        uint32_t sequence_errors = 0;
        for (uint32_t serial = rules.first; serial <= rules.last; ++serial) {
            const SentFrame& frame = factory.frame(serial);
            sequence_errors += frame.sequence != expected_sequence[size_t(frame.flow)];
            expected_sequence[size_t(frame.flow)] = (frame.sequence + 1) & kSequenceMask;
        }

        // Playout time of every delivered frame against its own stamp and
        // header time: Tp - (Ts + 4 x stamp + H) is the transit delay.
        Case playout(report, "tx.loopback_playout", "datasheet 6.2, 5.3");
        Case sender(report, "tx.loopback_sender_time", "datasheet 6.2");
        constexpr uint32_t kHoldDelay = 6500;
        int64_t transit = -1;   // core time to received time, any origin
        uint32_t offset_low = ~0u;
        uint32_t offset_high = 0;
        int in_range = 0;
        int outside = 0;
        for (size_t index = rules.delivered_from; index < egress.delivered.size(); ++index) {
            const Delivered& frame = egress.delivered[index];
            if (!frame.matches || !monitor.header_cycle.count(uint32_t(frame.serial)))
                continue;
            const SentFrame& sent = factory.frame(uint32_t(frame.serial));
            const uint32_t departure = bench.time_of(monitor.header_cycle.at(uint32_t(frame.serial)));
            const int code = stamp_code(sent.deadline, departure);
            playout.expect(frame.flow == sent.flow && !frame.hold && !frame.barrier,
                           format("frame %lld: eg_flow %d, eg_hold %d, eg_barrier %d", (long long)
                                  frame.serial, frame.flow, frame.hold, frame.barrier));
            playout.expect(frame.stamp_ok == (code != kStampOutside),
                           format("frame %lld: eg_stamp_ok %d for stamp %04x", (long long)
                                  frame.serial, frame.stamp_ok, code));
            if (code == kStampOutside) {
                outside += 1;
                continue;
            }
            in_range += 1;
            const uint32_t residual =
                (frame.playout - departure - 4 * uint32_t(stamp_value(code)) - kHoldDelay) &
                kTimeMask;
            if (transit < 0)
                transit = residual;
            playout.expect(residual == uint32_t(transit),
                           format("frame %lld: Tp - (Ts + 4 x stamp + H) is %u, earlier frames %lld",
                                  (long long)frame.serial, residual, (long long)transit));
            const uint32_t offset = (frame.playout - sent.deadline - kHoldDelay) & kTimeMask;
            offset_low = std::min(offset_low, offset);
            offset_high = std::max(offset_high, offset);
        }
        playout.expect(in_range > 500 && outside > 20,
                       format("%d frames in range and %d outside, too few", in_range, outside));
        playout.expect(offset_high - offset_low <= 3,
                       format("Tp - D - H from %u to %u cycles", offset_low, offset_high));
        playout.expect(bench.core_cycles() - traffic_start > (1u << 18) + 1000,
                       "run shorter than 2^18 cycles");
        playout.note(format("%d in range, %d out of range, received time Ts + %lld, Tp - D - H %u to %u "
                            "over %llu cycles", in_range, outside, (long long)transit, offset_low,
                            offset_high,
                            (unsigned long long)(bench.core_cycles() - traffic_start)));
        // The datasheet gives the spread of sender_now only as a few cycles;
        // with the stamp floor it must stay under 0.1 us, so 9 cycles here.
        sender.expect(lag_samples > 100000 && lag_high - lag_low <= 9,
                      format("now - sender_now from %u to %u cycles over %llu cycles", lag_low,
                             lag_high, (unsigned long long)lag_samples));
        sender.note(format("now - sender_now %u to %u cycles", lag_low, lag_high));
        playout.close();
        sender.close();
        const uint32_t counts[4] = {bench.read(8, 0x02), bench.read(8, 0x03), bench.read(8, 0x04),
                                    bench.read(8, 0x05)};
        check.expect(counts[0] == rules.last - rules.first + 1,
                     format("RECEIVED_FRAMES %u for %u frames", counts[0],
                            rules.last - rules.first + 1));
        check.expect(counts[1] == 0 && counts[2] == 0,
                     format("%u header CRC and %u length errors", counts[1], counts[2]));
        check.expect(counts[3] == sequence_errors,
                     format("SEQUENCE_ERRORS %u, expected %u", counts[3], sequence_errors));
        for (const auto& problem : egress.protocol)
            check.fail(problem);
        int bip = 0;
        for (int lane = 0; lane < 5; ++lane)
            bip += int(bench.read(7, 0x08 + lane));
        check.expect(bip == 0, format("%d BIP-8 errors on a clean loopback", bip));
        check.expect(bench.read(7, 0x05) == 0, "out-of-frame counted on a clean loopback");
        check.note(format("%d frames delivered", rules.checked));
    }

    return report.finish();
}

// ===========================================================================
// Stamp at the edges of its range
// ===========================================================================
// The first pass finds the take cycle of every header. The second repeats
// the same traffic with each deadline placed at a chosen offset from that
// cycle, which the header timing does not depend on.
int run_stamp_bench(uint64_t seed)
{
    Report report;
    Case check(report, "stamp.range_edges", "datasheet 5.3, 4.9");
    Case repeat(report, "stamp.same_take_cycles", "datasheet 12.7");
    const std::vector<int> offsets = {
        0, 1, 2, 3, 4, 5, 7, 8, -1, -2, -3, -4, -5, -6, -7, -8, -9, 32760, 32763, 32764, 32765,
        32766, 32767, 32768, 40000, -32760, -32763, -32764, -32765, -32766, -32768, -40000,
        (1 << 23) - 1, -(1 << 23), 1 << 22, -(1 << 22), 12345, -12345};
    std::map<uint32_t, uint64_t> first_pass;
    int compared = 0;
    int outside = 0;

    for (int pass = 0; pass < 2; ++pass) {
        Bench bench;
        bench.random.seed(seed);
        FrameFactory factory(seed + 7);
        bench.stop_framer_clock();
        bench.time_origin = 0x1000000 - 30000;
        bench.power_on_reset();
        bench.wait_for([&] { return !bench.top().enc_clearing; }, 5000);

        FrameWordDriver driver(bench, factory);
        PayloadMonitor monitor(bench);
        driver.valid_chance = 0.9;
        driver.deadline_of = [&](const SentFrame& frame, uint32_t now) {
            if (pass == 0 || !first_pass.count(frame.serial))
                return now;
            const int offset = offsets[frame.serial % offsets.size()];
            return bench.time_of(first_pass.at(frame.serial)) + uint32_t(offset);
        };
        bench.add_agent([&] { driver.tick(); });
        bench.add_agent([&] { monitor.tick(); });

        std::vector<uint32_t> serials;
        for (size_t count = 0; count < 3 * offsets.size(); ++count) {
            SentFrame& frame = factory.make(random_flow(factory.random()),
                                            random_length(factory.random()),
                                            factory.random()() % 10 == 0);
            serials.push_back(frame.serial);
            driver.send(frame.serial);
            while (driver.pending() > 2)
                bench.cycles(10);
        }
        bench.wait_for([&] { return driver.idle(); }, 200000);
        bench.cycles(3000);

        if (pass == 0) {
            first_pass = monitor.header_cycle;
            continue;
        }
        for (uint32_t serial : serials) {
            const SentFrame& frame = factory.frame(serial);
            if (!monitor.header_cycle.count(serial) || !first_pass.count(serial)) {
                check.fail(format("header of frame %u not taken", serial));
                continue;
            }
            const uint64_t cycle = monitor.header_cycle.at(serial);
            repeat.expect(cycle == first_pass.at(serial),
                          format("frame %u: header taken after cycle %llu, %llu in the first pass",
                                 serial, (unsigned long long)cycle,
                                 (unsigned long long)first_pass.at(serial)));
            const uint32_t departure = bench.time_of(cycle);
            const int code = stamp_code(frame.deadline, departure);
            const uint64_t expected =
                header_word(frame.flow, frame.length, frame.sequence, frame.errored, code);
            uint64_t seen = 0;
            for (const Taken& word : monitor.taken)
                if (word.cycle == cycle)
                    seen = word.word;
            check.expect(seen == expected,
                         format("D - Ts = %d: header %016llx, expected %016llx (stamp %04x)",
                                offsets[serial % offsets.size()], (unsigned long long)seen,
                                (unsigned long long)expected, code));
            compared += 1;
            outside += code == kStampOutside;
        }
    }
    check.expect(compared == int(3 * offsets.size()),
                 format("%d of %zu headers compared", compared, 3 * offsets.size()));
    check.note(format("%d headers, %zu offsets from 0 to +-2^23, %d out of range", compared,
                      offsets.size(), outside));
    check.close();
    repeat.close();
    return report.finish();
}

}  // namespace vline
