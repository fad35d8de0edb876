// ===========================================================================
// line_format.cpp : line frame, overhead, gearbox and deframer
// ===========================================================================
#include "line_format.h"

#include <algorithm>

namespace mapper {

// ---------------------------------------------------------------------------
// Overhead
// ---------------------------------------------------------------------------
uint32_t overhead_word(const Overhead& overhead)
{
    uint32_t word = kAlignmentWord;
    word |= uint32_t(overhead.lane & 7) << 16;
    word |= uint32_t(overhead.rdi ? 1 : 0) << 19;
    word |= uint32_t(overhead.parity) << 20;
    word |= uint32_t(overhead.common & 0xF) << 28;
    return word;
}

Overhead read_overhead(uint32_t word)
{
    Overhead overhead;
    overhead.lane = int((word >> 16) & 7);
    overhead.rdi = ((word >> 19) & 1) != 0;
    overhead.parity = uint8_t(word >> 20);
    overhead.common = int(word >> 28);
    return overhead;
}

int common_nibble(int lane, int frame_count, int first_header)
{
    switch (lane) {
    case 0:  return frame_count & 0xF;
    case 1:  return (frame_count >> 4) & 0xF;
    case 2:  return first_header & 0xF;
    case 3:  return (first_header >> 4) & 0xF;
    default: return (first_header >> 8) & 1;
    }
}

uint32_t lane_overhead(const LineFrame& frame, int lane)
{
    uint32_t word = 0;
    for (int cycle = 0; cycle < kOverheadWords; ++cycle)
        word |= ((frame[size_t(cycle)] >> (4 * lane)) & 0xF) << (4 * cycle);
    return word;
}

uint8_t lane_parity(const LineFrame& frame, int lane)
{
    uint32_t parity = 0;
    for (int cycle = 0; cycle < kLineFrameWords; ++cycle) {
        const uint32_t nibble = (frame[size_t(cycle)] >> (4 * lane)) & 0xF;
#ifdef PLANT_ERROR_PARITY
        parity ^= nibble;
#else
        parity ^= nibble << (4 * (cycle & 1));
#endif
    }
    return uint8_t(parity);
}

// ---------------------------------------------------------------------------
// Gearbox
// ---------------------------------------------------------------------------
int payload_start_word(int payload_word)
{
    return kOverheadWords + (64 * payload_word) / 20;
}

bool payload_taken(int line_word)
{
    if (line_word < kOverheadWords)
        return false;
    const int first_bit = 20 * (line_word - kOverheadWords);
    const int word = (first_bit + 63) / 64;
    return word < kPayloadWords && 64 * word <= first_bit + 19;
}

void gearbox_out(const uint64_t* payload, LineFrame& frame)
{
    for (int cycle = kOverheadWords; cycle < kLineFrameWords; ++cycle) {
        uint32_t word = 0;
        const int first_bit = 20 * (cycle - kOverheadWords);
        for (int bit = 0; bit < 20; ++bit) {
            const int position = first_bit + bit;
            word |= uint32_t((payload[position / 64] >> (position % 64)) & 1) << bit;
        }
        frame[size_t(cycle)] = word;
    }
}

void gearbox_in(const LineFrame& frame, uint64_t* payload)
{
    std::fill(payload, payload + kPayloadWords, 0);
    for (int cycle = kOverheadWords; cycle < kLineFrameWords; ++cycle) {
        const int first_bit = 20 * (cycle - kOverheadWords);
        for (int bit = 0; bit < 20; ++bit) {
            const int position = first_bit + bit;
            payload[position / 64] |= uint64_t((frame[size_t(cycle)] >> bit) & 1) << (position % 64);
        }
    }
}

// ---------------------------------------------------------------------------
// Framer
// ---------------------------------------------------------------------------
LineFrame LineFramer::build(const uint64_t* payload, const bool* boundary, bool rdi)
{
    int first_header = 0;
    while (first_header < kPayloadWords - 1 && !boundary[first_header])
        ++first_header;

    LineFrame frame{};
    gearbox_out(payload, frame);

    for (int lane = 0; lane < kLanes; ++lane) {
        Overhead overhead;
        overhead.lane = lane;
        overhead.rdi = rdi;
        overhead.parity = parity_[lane];
        overhead.common = common_nibble(lane, frame_count_, first_header);
        const uint32_t word = overhead_word(overhead);
        for (int cycle = 0; cycle < kOverheadWords; ++cycle)
            frame[size_t(cycle)] |= ((word >> (4 * cycle)) & 0xF) << (4 * lane);
    }

    for (int lane = 0; lane < kLanes; ++lane)
        parity_[lane] = lane_parity(frame, lane);
    frame_count_ = (frame_count_ + 1) & 0xFF;
    return frame;
}

// ---------------------------------------------------------------------------
// Deframer
// ---------------------------------------------------------------------------
LineDeframer::LineDeframer()
{
    lane_state_.fill(LaneState::hunting);
    lane_start_.fill(0);
    search_from_.fill(0);
    expected_parity_.fill(0);
}

bool LineDeframer::bit(int lane, uint64_t position) const
{
    return bits_[size_t(lane)][size_t(position - base_)] != 0;
}

// FAW and lane number, 19 bits from the frame's first lane bit
bool LineDeframer::pattern_at(int lane, uint64_t position) const
{
    const uint32_t expected = kAlignmentWord | (uint32_t(lane) << 16);
    for (int index = 0; index < 19; ++index)
        if (bit(lane, position + uint64_t(index)) != (((expected >> index) & 1) != 0))
            return false;
    return true;
}

void LineDeframer::hunt(int lane)
{
    const size_t index = size_t(lane);
    while (search_from_[index] + 19 <= end_) {
        const uint64_t position = search_from_[index];
        if (lane_state_[index] == LaneState::hunting) {
            if (pattern_at(lane, position)) {
                lane_state_[index] = LaneState::candidate;
                lane_start_[index] = position;
                search_from_[index] = position + kLaneFrameBits;
            } else {
                search_from_[index] = position + 1;
            }
        } else if (lane_state_[index] == LaneState::candidate) {
            if (pattern_at(lane, position)) {
                lane_state_[index] = LaneState::aligned;
                lane_start_[index] = position;
                continue;
            }
            lane_state_[index] = LaneState::hunting;
            search_from_[index] = lane_start_[index] + 1;
        } else {
            // Follow an aligned lane while the others hunt.
            const uint64_t next = lane_start_[index] + kLaneFrameBits;
            if (next + 19 > end_)
                return;
            if (pattern_at(lane, next)) {
                lane_start_[index] = next;
                search_from_[index] = next;
            } else {
                lane_state_[index] = LaneState::hunting;
                search_from_[index] = lane_start_[index] + 1;
            }
        }
    }
}

void LineDeframer::push(uint32_t line_word)
{
    for (int lane = 0; lane < kLanes; ++lane)
        for (int index = 0; index < 4; ++index)
            bits_[size_t(lane)].push_back(uint8_t((line_word >> (4 * lane + index)) & 1));
    end_ += 4;

    if (state_ == State::hunting) {
        bool all_aligned = true;
        for (int lane = 0; lane < kLanes; ++lane) {
            hunt(lane);
            all_aligned = all_aligned && lane_state_[size_t(lane)] == LaneState::aligned;
        }
        if (!all_aligned) {
            trim();
            return;
        }

        // Deskew every lane to the frame start nearest lane 0.
        const int64_t reference = int64_t(lane_start_[0]);
        for (int lane = 1; lane < kLanes; ++lane) {
            int64_t start = int64_t(lane_start_[size_t(lane)]);
            while (start - reference > kLaneFrameBits / 2)
                start -= kLaneFrameBits;
            while (reference - start > kLaneFrameBits / 2)
                start += kLaneFrameBits;
            lane_start_[size_t(lane)] = uint64_t(start);
        }
        state_ = State::in_frame;
        in_frame_events += 1;
        errored_frames_ = 0;
        have_parity_ = false;
    }

    deliver_frames();
    trim();
}

void LineDeframer::deliver_frames()
{
    while (state_ == State::in_frame) {
        uint64_t last = 0;
        for (int lane = 0; lane < kLanes; ++lane)
            last = std::max(last, lane_start_[size_t(lane)] + kLaneFrameBits);
        if (last > end_)
            return;

        LineFrame frame{};
        for (int lane = 0; lane < kLanes; ++lane)
            for (int position = 0; position < kLaneFrameBits; ++position)
                if (bit(lane, lane_start_[size_t(lane)] + uint64_t(position)))
                    frame[size_t(position / 4)] |= 1u << (4 * lane + position % 4);

        bool errored = false;
        int first_header = 0;
        int rdi_lanes = 0;
        for (int lane = 0; lane < kLanes; ++lane) {
            const uint32_t word = lane_overhead(frame, lane);
            const Overhead overhead = read_overhead(word);
            if ((word & 0xFFFF) != kAlignmentWord || overhead.lane != lane)
                errored = true;
            if (have_parity_ && overhead.parity != expected_parity_[size_t(lane)])
                parity_errors[lane] += 1;
            expected_parity_[size_t(lane)] = lane_parity(frame, lane);
            rdi_lanes += overhead.rdi ? 1 : 0;
            if (lane == 0) {
                frame_count = overhead.common;
            } else if (lane == 1) {
                frame_count |= overhead.common << 4;
            } else if (lane == 2) {
                first_header = overhead.common;
            } else if (lane == 3) {
                first_header |= overhead.common << 4;
            } else {
                first_header |= (overhead.common & 1) << 8;
            }
        }
        have_parity_ = true;
        remote_defect = rdi_lanes >= 3;

        errored_frames_ = errored ? errored_frames_ + 1 : 0;
        if (errored_frames_ >= 4) {
            state_ = State::hunting;
            out_of_frame_events += 1;
            for (int lane = 0; lane < kLanes; ++lane) {
                lane_state_[size_t(lane)] = LaneState::hunting;
                search_from_[size_t(lane)] = lane_start_[size_t(lane)] + kLaneFrameBits;
            }
            return;
        }

        uint64_t payload[kPayloadWords];
        gearbox_in(frame, payload);
        for (int word = 0; word < kPayloadWords; ++word) {
            PayloadWord out;
            out.word = payload[word];
            out.frame_start = word == 0;
            out.first_header = first_header;
            output_.push_back(out);
        }
        frames += 1;
        for (int lane = 0; lane < kLanes; ++lane)
            lane_start_[size_t(lane)] += kLaneFrameBits;
    }
}

void LineDeframer::trim()
{
    // Keep two lane frames of history behind the oldest position in use.
    uint64_t keep = end_;
    for (int lane = 0; lane < kLanes; ++lane) {
        keep = std::min(keep, search_from_[size_t(lane)]);
        keep = std::min(keep, lane_start_[size_t(lane)]);
    }
    keep = keep > 2 * uint64_t(kLaneFrameBits) ? keep - 2 * uint64_t(kLaneFrameBits) : 0;
    if (keep <= base_ + 4 * uint64_t(kLaneFrameBits))
        return;
    const size_t drop = size_t(keep - base_);
    for (auto& lane_bits : bits_)
        lane_bits.erase(lane_bits.begin(), lane_bits.begin() + long(drop));
    base_ = keep;
}

std::vector<PayloadWord> LineDeframer::take()
{
    std::vector<PayloadWord> words;
    words.swap(output_);
    return words;
}

}  // namespace mapper
