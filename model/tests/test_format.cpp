// ===========================================================================
// test_format.cpp : header CRC, overhead, BIP-8, gearbox and deframing
// ===========================================================================
#include <random>

#include "check.h"
#include "demapper.h"
#include "encapsulator.h"
#include "ethernet.h"
#include "line_format.h"

using namespace mapper;

namespace {

// Byte-wise CRC-16 with polynomial 0x1021, initial value 0xFFFF
uint16_t crc16_bytes(const uint8_t* bytes, size_t count)
{
    uint16_t table[256];
    for (int value = 0; value < 256; ++value) {
        uint16_t crc = uint16_t(value << 8);
        for (int bit = 0; bit < 8; ++bit)
            crc = uint16_t((crc & 0x8000) ? (crc << 1) ^ 0x1021 : crc << 1);
        table[value] = crc;
    }
    uint16_t crc = 0xFFFF;
    for (size_t index = 0; index < count; ++index)
        crc = uint16_t((crc << 8) ^ table[((crc >> 8) ^ bytes[index]) & 0xFF]);
    return crc;
}

// Lane bit stream of one line frame, wire order
std::vector<int> lane_bits(const LineFrame& frame, int lane)
{
    std::vector<int> bits;
    for (int cycle = 0; cycle < kLineFrameWords; ++cycle)
        for (int index = 0; index < 4; ++index)
            bits.push_back(int((frame[size_t(cycle)] >> (4 * lane + index)) & 1));
    return bits;
}

struct Stream {
    std::vector<LineFrame>             frames;
    std::vector<std::vector<uint64_t>> payloads;
};

Stream random_frames(int count, uint32_t seed)
{
    std::mt19937_64 random(seed);
    LineFramer framer;
    Stream stream;
    for (int frame = 0; frame < count; ++frame) {
        std::vector<uint64_t> payload(kPayloadWords);
        bool boundary[kPayloadWords] = {};
        for (uint64_t& word : payload)
            word = random();
        boundary[frame % 200 + 3] = true;
        stream.frames.push_back(framer.build(payload.data(), boundary, false));
        stream.payloads.push_back(payload);
    }
    return stream;
}

// Delays lane l by delay[l] bits and drops the first offset bits of every lane.
std::vector<uint32_t> skewed_words(const std::vector<LineFrame>& frames, const int* delay,
                                   int offset)
{
    std::vector<std::vector<int>> lanes(kLanes);
    for (int lane = 0; lane < kLanes; ++lane) {
        lanes[size_t(lane)].assign(size_t(delay[lane]), 1);
        for (const LineFrame& frame : frames) {
            const std::vector<int> bits = lane_bits(frame, lane);
            lanes[size_t(lane)].insert(lanes[size_t(lane)].end(), bits.begin(), bits.end());
        }
        lanes[size_t(lane)].erase(lanes[size_t(lane)].begin(),
                                  lanes[size_t(lane)].begin() + offset);
    }
    size_t length = lanes[0].size();
    for (const auto& lane : lanes)
        length = std::min(length, lane.size());
    std::vector<uint32_t> words;
    for (size_t position = 0; position + 4 <= length; position += 4) {
        uint32_t word = 0;
        for (int lane = 0; lane < kLanes; ++lane)
            for (int index = 0; index < 4; ++index)
                word |= uint32_t(lanes[size_t(lane)][position + size_t(index)]) << (4 * lane + index);
        words.push_back(word);
    }
    return words;
}

}  // namespace

// ---------------------------------------------------------------------------
// Header word
// ---------------------------------------------------------------------------
TEST(header_crc_against_bytewise)
{
    const uint8_t text[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    CHECK_EQ(crc16_bytes(text, 9), uint16_t(0x29B1));

    std::mt19937_64 random(7);
    for (int trial = 0; trial < 2000; ++trial) {
        const uint64_t word = random() & ~uint64_t(0xFFFF);
        uint8_t bytes[6];
        for (int index = 0; index < 6; ++index)
            bytes[index] = uint8_t(word >> (8 * (7 - index)));
        CHECK_EQ(header_crc(word), crc16_bytes(bytes, 6));
    }
}

TEST(header_fields_and_checks)
{
    Header header;
    header.flow = 1023;
    header.length = 1522;
    header.sequence = 0xBEF;
    header.errored = true;
    header.stamp = -3;
    const uint64_t word = make_header(header);
    CHECK_EQ((word >> 16) & 0x3FF, uint64_t(1023));
    CHECK_EQ((word >> 26) & 0x7FF, uint64_t(1522));
    CHECK_EQ((word >> 37) & 0xFFF, uint64_t(0xBEF));
    CHECK_EQ((word >> 49) & 1, uint64_t(1));
    CHECK_EQ(word >> 50, uint64_t(0x3FFD));

    Header parsed;
    CHECK(parse_header(word, &parsed));
    CHECK_EQ(parsed.sequence, 0xBEF);
    CHECK_EQ(parsed.errored, true);
    CHECK_EQ(parsed.stamp, -3);
    for (int bit = 0; bit < 64; ++bit)
        CHECK_MSG(!parse_header(word ^ (uint64_t(1) << bit), nullptr),
                  "single-bit error at bit " + std::to_string(bit) + " accepted");

    // The sequence wraps at 12 bits and the stamp keeps its sign.
    header.sequence = 0x1234;
    header.stamp = 8191;
    CHECK(parse_header(make_header(header), &parsed));
    CHECK_EQ(parsed.sequence, 0x234);
    CHECK_EQ(parsed.stamp, 8191);
    header.stamp = kStampOutOfRange;
    CHECK_EQ(make_header(header) >> 50, uint64_t(0x2000));
    CHECK(parse_header(make_header(header), &parsed));
    CHECK_EQ(parsed.stamp, kStampOutOfRange);

    // Idle word and lengths out of range
    CHECK(header_crc(0) != 0);
    CHECK(!parse_header(0, nullptr));
    CHECK(check_header(0, nullptr) == HeaderCheck::crc);
    header.length = 63;
    CHECK(check_header(make_header(header), nullptr) == HeaderCheck::length);
    header.length = 1523;
    CHECK(!parse_header(make_header(header), nullptr));
}

TEST(header_crc_covers_stamp)
{
    Header header;
    header.flow = 5;
    header.length = 64;
    header.sequence = 1;
    header.stamp = 1;
    const uint64_t word = make_header(header);
    CHECK_EQ(word & ~uint64_t(0xFFFF), uint64_t(0x0004002100050000));
    uint8_t bytes[6];
    for (int index = 0; index < 6; ++index)
        bytes[index] = uint8_t(word >> (8 * (7 - index)));
    CHECK_EQ(uint16_t(word), crc16_bytes(bytes, 6));
    for (int bit = 50; bit < 64; ++bit)
        CHECK(!parse_header(word ^ (uint64_t(1) << bit), nullptr));
}

TEST(stamp_range_and_rounding)
{
    // floor((D - Ts) / 4), rounded towards minus infinity
    CHECK_EQ(stamp_code(1000, 1000), 0);
    CHECK_EQ(stamp_code(1003, 1000), 0);
    CHECK_EQ(stamp_code(1004, 1000), 1);
    CHECK_EQ(stamp_code(999, 1000), -1);
    CHECK_EQ(stamp_code(997, 1000), -1);
    CHECK_EQ(stamp_code(996, 1000), -1);
    CHECK_EQ(stamp_code(995, 1000), -2);
    CHECK_EQ(stamp_code(1000 - 13, 1000), -4);

    // Range edges at +/-32,764 cycles
    const uint64_t ts = 5000000;
    CHECK_EQ(stamp_code(ts + 32764, ts), 8191);
    CHECK_EQ(stamp_code(ts + 32765, ts), kStampOutOfRange);
    CHECK_EQ(stamp_code(ts - 32764, ts), -8191);
    CHECK_EQ(stamp_code(ts - 32765, ts), kStampOutOfRange);
    CHECK_EQ(stamp_code(ts - 32768, ts), kStampOutOfRange);
    CHECK_EQ(stamp_code(ts + 1000000, ts), kStampOutOfRange);

    // The difference is taken over the low 24 bits, so neither the wrap of
    // D at 2^32 nor anything above bit 23 moves it.
    CHECK_EQ(stamp_code(uint32_t(0x00000010), uint32_t(0xFFFFFFF0)), 8);
    CHECK_EQ(stamp_code(uint64_t(0x7) << 24 | 100, 96), 1);
    CHECK_EQ(stamp_code(96, uint64_t(0x3) << 24 | 100), -1);
    CHECK_EQ(stamp_code(uint64_t(1) << 23, 0), kStampOutOfRange);

    // Departure of the header's first bit in its line frame
    CHECK_EQ(header_departure(7000, 0), uint64_t(7008));
    CHECK_EQ(header_departure(7000, 1), uint64_t(7011));
    CHECK_EQ(header_departure(7000, 5), uint64_t(7024));
    CHECK_EQ(header_departure(7000, 309), uint64_t(7996));
}

TEST(encapsulated_frame_words)
{
    FrameContent content;
    content.length = 69;
    content.seed = 33;
    const std::vector<uint8_t> bytes = build_frame(content);
    CHECK_EQ(bytes.size(), size_t(69));
    CHECK(fcs_good(bytes));

    Encapsulator encapsulator;
    const std::vector<uint64_t> first = encapsulator.encapsulate(5, bytes, false);
    const std::vector<uint64_t> second = encapsulator.encapsulate(5, bytes, false);
    const std::vector<uint64_t> other = encapsulator.encapsulate(6, bytes, false);
    CHECK_EQ(first.size(), size_t(1 + 9));
    CHECK_EQ((first[0] >> 37) & 0xFFF, uint64_t(0));
    CHECK_EQ((second[0] >> 37) & 0xFFF, uint64_t(1));
    CHECK_EQ((other[0] >> 37) & 0xFFF, uint64_t(0));
    CHECK_EQ(first[1] & 0xFF, uint64_t(bytes[0]));
    CHECK_EQ(first[9] >> 40, uint64_t(0));
    CHECK_EQ((first[9] >> 32) & 0xFF, uint64_t(bytes[68]));
}

TEST(ethernet_fcs)
{
    const uint8_t text[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    CHECK_EQ(ethernet_crc(text, 9), uint32_t(0xCBF43926));
}

// ---------------------------------------------------------------------------
// Overhead, BIP-8 and gearbox
// ---------------------------------------------------------------------------
TEST(overhead_fields)
{
    std::vector<uint64_t> payload(kPayloadWords, 0);
    bool boundary[kPayloadWords] = {};
    boundary[300] = true;
    LineFramer framer;
    for (int count = 0; count < 300; ++count) {
        const LineFrame frame = framer.build(payload.data(), boundary, count == 7);
        int first_header = 0;
        int frame_count = 0;
        for (int lane = 0; lane < kLanes; ++lane) {
            const uint32_t word = lane_overhead(frame, lane);
            CHECK_EQ(word & 0xFFFF, uint32_t(0xF628));
            CHECK_EQ(int((word >> 16) & 7), lane);
            CHECK_EQ((word >> 19) & 1, uint32_t(count == 7 ? 1 : 0));
            const int common = int(word >> 28);
            if (lane == 0) frame_count |= common;
            if (lane == 1) frame_count |= common << 4;
            if (lane == 2) first_header |= common;
            if (lane == 3) first_header |= common << 4;
            if (lane == 4) {
                CHECK_EQ(common & 0xE, 0);
                first_header |= common << 8;
            }
        }
        CHECK_EQ(frame_count, count & 0xFF);
        CHECK_EQ(first_header, 300);
    }
}

TEST(bip8_against_lane_bits)
{
    const Stream stream = random_frames(6, 11);
    for (size_t frame = 1; frame < stream.frames.size(); ++frame) {
        for (int lane = 0; lane < kLanes; ++lane) {
            const std::vector<int> bits = lane_bits(stream.frames[frame - 1], lane);
            CHECK_EQ(bits.size(), size_t(4000));
            int expected = 0;
            for (size_t position = 0; position < bits.size(); ++position)
                expected ^= bits[position] << (position % 8);
            const Overhead overhead = read_overhead(lane_overhead(stream.frames[frame], lane));
            CHECK_EQ(int(overhead.parity), expected);
        }
    }
}

TEST(gearbox_round_trip_and_order)
{
    // Payload bit 64w + b is line word 8 + m bit j with 20m + j = 64w + b.
    for (int position : {0, 1, 19, 20, 63, 64, 127, 640, 19839}) {
        std::vector<uint64_t> payload(kPayloadWords, 0);
        payload[size_t(position / 64)] = uint64_t(1) << (position % 64);
        LineFrame frame{};
        gearbox_out(payload.data(), frame);
        for (int cycle = kOverheadWords; cycle < kLineFrameWords; ++cycle) {
            const uint32_t expected =
                (cycle == kOverheadWords + position / 20) ? 1u << (position % 20) : 0u;
            CHECK_EQ(frame[size_t(cycle)], expected);
        }
    }

    const Stream stream = random_frames(3, 5);
    for (size_t index = 0; index < stream.frames.size(); ++index) {
        uint64_t payload[kPayloadWords];
        gearbox_in(stream.frames[index], payload);
        for (int word = 0; word < kPayloadWords; ++word)
            CHECK_EQ(payload[word], stream.payloads[index][size_t(word)]);
    }

    int taken = 0;
    for (int cycle = 0; cycle < kLineFrameWords; ++cycle)
        taken += payload_taken(cycle) ? 1 : 0;
    CHECK_EQ(taken, kPayloadWords);
    for (int word = 0; word < kPayloadWords; ++word)
        CHECK(payload_taken(payload_start_word(word)));
}

// ---------------------------------------------------------------------------
// Deframer: skew, misalignment and loss of frame
// ---------------------------------------------------------------------------
TEST(deframer_skew_and_offset)
{
    const Stream stream = random_frames(8, 21);
    const int delays[][kLanes] = {{0, 0, 0, 0, 0}, {0, 3, 7, 1, 12}, {9, 0, 2, 17, 5}};
    for (const auto& delay : delays) {
        for (int offset : {0, 1, 2, 3, 1234}) {
            LineDeframer deframer;
            for (uint32_t word : skewed_words(stream.frames, delay, offset))
                deframer.push(word);
            const std::vector<PayloadWord> words = deframer.take();
            CHECK(deframer.in_frame());
            CHECK(words.size() >= size_t(5 * kPayloadWords));
            CHECK_EQ(words.size() % kPayloadWords, size_t(0));

            // Delivery starts at frame 1 or 2, depending on whether every lane
            // kept its first alignment word.
            size_t first = 1;
            while (first < 3 && words[0].word != stream.payloads[first][0])
                ++first;
            CHECK(first <= 2);
            CHECK(offset != 1234 || first == 2);
            CHECK(first + words.size() / kPayloadWords <= stream.frames.size());
            for (size_t index = 0; index < words.size(); ++index) {
                const size_t frame = first + index / kPayloadWords;
                CHECK_EQ(words[index].word, stream.payloads[frame][index % kPayloadWords]);
                CHECK_EQ(words[index].frame_start, index % kPayloadWords == 0);
                CHECK_EQ(words[index].first_header, int(frame % 200 + 3));
            }
            long errors = 0;
            for (long count : deframer.parity_errors)
                errors += count;
            CHECK_EQ(errors, 0L);
        }
    }
}

TEST(deframer_loss_of_frame)
{
    // Errored FAW on lane 3 in frames 3 to 5 is tolerated, 3 to 6 is not.
    for (int last_errored : {5, 6}) {
        Stream stream = random_frames(14, 4);
        for (int frame = 3; frame <= last_errored; ++frame)
            stream.frames[size_t(frame)][2] ^= 1u << 12;
        LineDeframer deframer;
        for (const LineFrame& frame : stream.frames)
            for (uint32_t word : frame)
                deframer.push(word);
        if (last_errored == 5) {
            CHECK_EQ(deframer.out_of_frame_events, 0L);
            CHECK_EQ(deframer.frames, 13L);
        } else {
            CHECK_EQ(deframer.out_of_frame_events, 1L);
            CHECK_EQ(deframer.in_frame_events, 2L);
            CHECK(deframer.in_frame());
        }
    }
}

// ---------------------------------------------------------------------------
// Demapper delineation and drop output
// ---------------------------------------------------------------------------
TEST(demapper_delineation)
{
    // Payload words: tail of an earlier frame, then frames from offset 5.
    Encapsulator encapsulator;
    std::vector<std::vector<uint8_t>> sent;
    std::vector<uint64_t> stream(5, 0x1234567890ABCDEFull);
    std::vector<bool> boundary(5, false);
    for (int index = 0; index < 12; ++index) {
        FrameContent content;
        content.length = 64 + 131 * index;
        content.seed = uint32_t(100 + index);
        sent.push_back(build_frame(content));
        const auto words = encapsulator.encapsulate(index % 3, sent.back(), index == 4);
        for (size_t word = 0; word < words.size(); ++word) {
            stream.push_back(words[word]);
            boundary.push_back(word == 0);
        }
        if (index % 4 == 1) {
            stream.push_back(0);
            boundary.push_back(true);
        }
    }
    while (stream.size() % kPayloadWords != 0) {
        stream.push_back(0);
        boundary.push_back(true);
    }

    auto run = [&](Demapper& demapper) {
        int first_header = 0;
        for (size_t index = 0; index < stream.size(); ++index) {
            if (index % kPayloadWords == 0) {
                first_header = 0;
                while (!boundary[index + size_t(first_header)])
                    ++first_header;
            }
            PayloadWord word;
            word.word = stream[index];
            word.frame_start = index % kPayloadWords == 0;
            word.first_header = first_header;
            demapper.push(word, true);
        }
        return demapper.take();
    };

    Demapper demapper;
    demapper.set_route(0, true, 2);
    demapper.set_route(1, true, 3);
    demapper.set_route(2, false, 0);
    const std::vector<DropFrame> frames = run(demapper);
    CHECK_EQ(demapper.header_errors, 0L);
    CHECK_EQ(demapper.disabled_frames, 4L);
    CHECK_EQ(frames.size(), size_t(8));
    for (const DropFrame& frame : frames) {
        const int index = frame.flow + 3 * frame.sequence;
        CHECK_EQ(frame.port, frame.flow == 0 ? 2 : 3);
        CHECK(frame.bytes == drop_bytes(sent[size_t(index)], index == 4));
        CHECK_EQ(fcs_good(frame.bytes), index != 4);
    }

    // A corrupted second header loses the frames up to the next line frame's
    // first header, which is the first boundary at or after word 310.
    stream[5 + 1 + 8] ^= uint64_t(1) << 40;
    Demapper broken;
    for (int flow = 0; flow < 3; ++flow)
        broken.set_route(flow, true, 0);
    const std::vector<DropFrame> survivors = run(broken);
    CHECK_EQ(broken.header_errors, 1L);
    size_t lost = 0;
    size_t position = 5;
    for (size_t index = 0; index < sent.size(); ++index) {
        const size_t header = position;
        position += 1 + (sent[index].size() + 7) / 8 + (index % 4 == 1 ? 1 : 0);
        if (index >= 1 && header < size_t(kPayloadWords))
            lost += 1;
    }
    CHECK_EQ(survivors.size(), sent.size() - lost);
    CHECK(lost >= 1);
}

TEST(demapper_barrier_bit)
{
    // Review finding R8: the per-flow bit changes only with a frame that is
    // written, not with one of a disabled flow or one cut by line_ok.
    Encapsulator encapsulator;
    Demapper demapper;
    bool started = false;
    auto send = [&](bool line_ok_at_end) {
        FrameContent content;
        content.length = 200;
        content.seed = uint32_t(encapsulator.sequence(5) + 1);
        const auto words = encapsulator.encapsulate(5, build_frame(content), false);
        for (size_t index = 0; index < words.size(); ++index) {
            PayloadWord word;
            word.word = words[index];
            word.frame_start = !started;
            started = true;
            const bool last = index + 1 == words.size();
            demapper.push(word, last ? line_ok_at_end : true);
        }
        if (!line_ok_at_end)
            started = false;
        const std::vector<DropFrame> frames = demapper.take();
        return frames.empty() ? -1 : frames.front().barrier ? 1 : 0;
    };

    demapper.set_route(5, true, 1, false);
    CHECK_EQ(send(true), 0);
    demapper.set_route(5, true, 1, true);
    CHECK_EQ(send(false), -1);
    CHECK_EQ(demapper.cut_frames, 1L);
    CHECK_EQ(send(true), 1);
    CHECK_EQ(send(true), 0);

    demapper.set_route(5, false, 1, false);
    CHECK_EQ(send(true), -1);
    demapper.set_route(5, true, 1, true);
    CHECK_EQ(send(true), 0);

    demapper.set_route(5, true, 1, false);
    CHECK_EQ(send(true), 0);
    demapper.set_route(5, false, 1, true);
    CHECK_EQ(send(true), -1);
    demapper.set_route(5, true, 1, true);
    CHECK_EQ(send(true), 1);
    CHECK_EQ(demapper.disabled_frames, 2L);
}

TEST(line_round_trip)
{
    Encapsulator encapsulator;
    std::vector<uint64_t> stream;
    std::vector<bool> boundary;
    std::vector<std::vector<uint8_t>> sent;
    for (int index = 0; index < 30; ++index) {
        FrameContent content;
        content.length = index % 2 ? 1522 : 64 + 7 * index;
        content.seed = uint32_t(500 + index);
        sent.push_back(build_frame(content));
        const auto words = encapsulator.encapsulate(9, sent.back(), false);
        for (size_t word = 0; word < words.size(); ++word) {
            stream.push_back(words[word]);
            boundary.push_back(word == 0);
        }
    }
    while (stream.size() % kPayloadWords != 0) {
        stream.push_back(0);
        boundary.push_back(true);
    }

    LineFramer framer;
    LineDeframer deframer;
    Demapper demapper;
    demapper.set_route(9, true, 1);
    const std::vector<uint64_t> idle(kPayloadWords, 0);
    const bool idle_boundary[kPayloadWords] = {true};
    for (int frame = 0; frame < 2; ++frame)
        for (uint32_t word : framer.build(idle.data(), idle_boundary, false))
            deframer.push(word);
    for (size_t first = 0; first < stream.size(); first += kPayloadWords) {
        bool flags[kPayloadWords];
        for (int word = 0; word < kPayloadWords; ++word)
            flags[word] = boundary[first + size_t(word)];
        for (uint32_t word : framer.build(&stream[first], flags, false))
            deframer.push(word);
    }
    for (const PayloadWord& word : deframer.take())
        demapper.push(word, deframer.in_frame());
    const std::vector<DropFrame> frames = demapper.take();
    CHECK_EQ(frames.size(), sent.size());
    for (size_t index = 0; index < frames.size(); ++index) {
        CHECK_EQ(frames[index].sequence, int(index));
        CHECK(frames[index].bytes == sent[index]);
    }
}
