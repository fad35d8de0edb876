// ===========================================================================
// demapper.cpp : delineation, header checks and drop output
// ===========================================================================
#include "demapper.h"

#include "egress.h"
#include "rates.h"

namespace mapper {

std::vector<uint8_t> drop_bytes(const std::vector<uint8_t>& frame, bool errored)
{
    std::vector<uint8_t> bytes = frame;
    if (errored)
        for (size_t index = bytes.size() >= 4 ? bytes.size() - 4 : 0; index < bytes.size(); ++index)
            bytes[index] ^= 0xFF;
    return bytes;
}

Demapper::Demapper() : routes_(kFlows), expected_(kFlows, 0), previous_clear_(kFlows, true) {}

void Demapper::set_route(int flow, bool enable, int port, bool hold)
{
    routes_[size_t(flow)] = Route{enable, port, hold};
}

void Demapper::boundary_word(uint64_t word)
{
    if (word == 0) {
        idle_words += 1;
        return;
    }
    Header header;
    const HeaderCheck check = check_header(word, &header);
    if (check != HeaderCheck::good) {
        if (check == HeaderCheck::crc)
            header_errors += 1;
        else
            length_errors += 1;
        state_ = State::hunting;
        return;
    }
    received += 1;
    if (header.sequence != expected_[size_t(header.flow)])
        sequence_errors += 1;
    expected_[size_t(header.flow)] = (header.sequence + 1) & kSequenceMask;
    header_ = header;
    header_word_ = position_;
    header_frame_ = line_frame_;
    const Route& route = routes_[size_t(header.flow)];
    header_hold_ = route.hold;
    header_barrier_ = route.hold && previous_clear_[size_t(header.flow)];
#ifdef PLANT_ERROR_BARRIER
    previous_clear_[size_t(header.flow)] = !route.hold;
#endif
    remaining_ = (header.length + 7) / 8;
    body_.clear();
    state_ = State::body;
}

void Demapper::push(const PayloadWord& word, bool line_ok)
{
    if (!line_ok) {
        if (state_ == State::body)
            cut_frames += 1;
        state_ = State::hunting;
        return;
    }

    if (word.frame_start) {
        if (counting_)
            line_frame_ += 1;
        counting_ = true;
        position_ = 0;
        first_header_ = word.first_header;
        if (state_ == State::hunting)
            state_ = State::skipping;
    }

    if (state_ == State::skipping && position_ == first_header_)
        state_ = State::boundary;

    switch (state_) {
    case State::hunting:
    case State::skipping:
        break;
    case State::boundary:
        boundary_word(word.word);
        break;
    case State::body:
        body_.push_back(word.word);
        remaining_ -= 1;
        if (remaining_ == 0) {
            state_ = State::boundary;
            const Route& route = routes_[size_t(header_.flow)];
            if (!route.enable) {
                disabled_frames += 1;
                break;
            }
            DropFrame frame;
            frame.port = route.port;
            frame.flow = header_.flow;
            frame.sequence = header_.sequence;
            frame.length = header_.length;
            frame.errored = header_.errored;
            frame.stamp = header_.stamp;
            frame.bytes = drop_bytes(unpack_bytes(body_, header_.length), header_.errored);
            frame.line_frame = header_frame_;
            frame.header_word = header_word_;
            frame.received = received_time(header_frame_, header_word_);
            frame.hold = header_hold_;
            frame.barrier = header_barrier_;
            frame.stamp_ok = header_.stamp != kStampOutOfRange;
            frame.playout = playout_time(frame.received, header_.stamp, hold_delay_);
            if (frame.hold && !frame.stamp_ok)
                stamp_range_errors += 1;
            previous_clear_[size_t(header_.flow)] = !header_hold_;
            output_.push_back(frame);
            delivered += 1;
        }
        break;
    }
    position_ += 1;
}

std::vector<DropFrame> Demapper::take()
{
    std::vector<DropFrame> frames;
    frames.swap(output_);
    return frames;
}

}  // namespace mapper
