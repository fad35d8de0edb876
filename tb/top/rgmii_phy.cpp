// ===========================================================================
// rgmii_phy.cpp : RGMII PHY with a drifting receive clock
// ===========================================================================
#include "rgmii_phy.h"

#include <algorithm>
#include <cmath>
#include <iterator>

namespace bench {

// The PHY adds the RGMII clock delay in both directions.
constexpr uint64_t kClockDelay = 2 * kNs;

RgmiiPhy::RgmiiPhy(int port, Report& report) : port_(port), report_(report)
{
    phase_time_ = 3 * kNs + uint64_t(port) * 1700 * kPs;
}

void RgmiiPhy::set_clock(double ppm, double drift)
{
    ppm_ = ppm;
    drift_ = drift;
}

double RgmiiPhy::ppm_now() const
{
    const double ms = double(phase_time_) / double(1000 * kUs);
    return std::max(-100.0, std::min(100.0, ppm_ + drift_ * ms));
}

void RgmiiPhy::set_speed(uint64_t time, int megabits)
{
    speed_time_ = time;
    next_megabits_ = megabits;
}

double RgmiiPhy::period() const
{
    const double nominal = megabits_ == 10 ? 400.0 : megabits_ == 100 ? 40.0 : 8.0;
    return nominal * double(kNs) * (1.0 + ppm_now() * 1e-6);
}

void RgmiiPhy::send(uint64_t time, const std::vector<uint8_t>& bytes, LineError error,
                    Preamble preamble)
{
    // Kept in time order, so that frames given by several send lines
    // interleave; frames of one time keep the order in which they were given.
    auto place = queue_.end();
    while (place != queue_.begin() && std::prev(place)->time > time)
        --place;
    Piece piece;
    piece.preamble = preamble;
    piece.bytes = bytes;
    piece.error = error;
    queue_.insert(place, Queued{time, given_++, {piece}});
}

bool RgmiiPhy::follow(int idle, const std::vector<uint8_t>& bytes, Preamble preamble)
{
    auto last = std::find_if(queue_.begin(), queue_.end(),
                             [this](const Queued& queued) { return queued.order == given_ - 1; });
    if (last == queue_.end())
        return false;

    // SFD counted in RXC cycles from the previous frame's last data byte
    Piece piece;
    piece.idle = idle;
    piece.preamble = preamble;
    piece.bytes = bytes;
    const int sfd = idle + preamble.length + 1;
    piece.error = sfd <= 3                ? LineError::early_sfd
                : preamble.error_byte > 0 ? LineError::receive_error
                                          : LineError::none;
    last->pieces.push_back(piece);
    return true;
}

void RgmiiPhy::start_now()
{
    force_start_ = true;
}

uint64_t RgmiiPhy::next_time() const
{
    uint64_t next = phase_time_;
    if (!samples_.empty())
        next = std::min(next, samples_.front().time);
    return next;
}

// ---------------------------------------------------------------------------
// Symbol stream towards the FPGA
// ---------------------------------------------------------------------------
void RgmiiPhy::append(const Piece& piece, bool first_piece)
{
    const bool slow = megabits_ != 1000;
    std::vector<uint8_t> bytes = piece.bytes;
    if (piece.error == LineError::fcs)
        bytes.back() ^= 0x01;
    started_.push_back(Started{bytes, slow ? LineError::slow_link : piece.error});

    // At 10 and 100 Mb/s a byte takes two RXC cycles, low nibble first, and
    // each nibble is driven on both edges.
    bool first = true;
    auto push = [&](uint8_t data, bool error) {
        if (slow) {
            symbols_.push_back(Symbol{uint8_t((data & 0xF) * 0x11), true, error, first});
            symbols_.push_back(Symbol{uint8_t((data >> 4) * 0x11), true, error, false});
        } else {
            symbols_.push_back(Symbol{data, true, error, first});
        }
        first = false;
    };

    if (!first_piece)
        for (int index = 0; index < piece.idle; ++index)
            symbols_.push_back(Symbol{});
    for (int index = 1; index <= piece.preamble.length; ++index)
        push(0x55, index == piece.preamble.error_byte);
    push(0xD5, false);
    const bool data_error = piece.error == LineError::receive_error && piece.preamble.error_byte == 0;
    for (size_t index = 0; index < bytes.size(); ++index)
        push(bytes[index], data_error && index == bytes.size() / 2);
}

void RgmiiPhy::next_byte(uint64_t now)
{
    if (symbols_.empty() && speed_time_ <= now) {
        megabits_ = next_megabits_;
        speed_time_ = kNoEvent;
    }

    // A queued frame waits for the 12-byte gap behind the frame before it.
    const long gap = megabits_ == 1000 ? 12 : 24;
    if (symbols_.empty() && !queue_.empty() && idle_cycles_ >= gap &&
        (queue_.front().time <= now || force_start_)) {
        force_start_ = false;
        const Queued frame = queue_.front();
        queue_.pop_front();
        for (size_t index = 0; index < frame.pieces.size(); ++index)
            append(frame.pieces[index], index == 0);
    }

    if (symbols_.empty()) {
        current_ = Symbol{};
    } else {
        current_ = symbols_.front();
        symbols_.pop_front();
    }
    idle_cycles_ = current_.valid ? 0 : idle_cycles_ + 1;

    if (current_.first) {
        const Started frame = started_.front();
        started_.pop_front();
        frames_sent += 1;
        if (on_start)
            on_start(port_, frame.bytes, frame.error, now);
    }
}

void RgmiiPhy::drive(uint64_t now, Vmapper_top& top)
{
    // Samples of the FPGA's transmit pins, taken before this time's events
    while (!samples_.empty() && samples_.front().time <= now) {
        const Sample sample = samples_.front();
        samples_.pop_front();
        const uint8_t nibble = uint8_t((top.rgmii_txd >> (4 * port_)) & 0xF);
        const bool control = ((top.rgmii_tx_ctl >> port_) & 1) != 0;
        if (sample.rising) {
            low_nibble_ = nibble;
            low_enable_ = control;
        } else {
            receive_byte(now, uint8_t(low_nibble_ | (nibble << 4)), low_enable_,
                         control != low_enable_);
        }
    }

    if (phase_time_ > now)
        return;

    // Data leads the clock by the PHY's delay: launch low nibble, rise,
    // launch high nibble, fall.
    switch (phase_) {
    case 0: {
        next_byte(now);
        const uint16_t mask = uint16_t(0xF << (4 * port_));
        top.rgmii_rxd = uint16_t((top.rgmii_rxd & ~mask) | ((current_.data & 0xF) << (4 * port_)));
        const uint8_t bit = uint8_t(1 << port_);
        top.rgmii_rx_ctl = uint8_t(current_.valid ? (top.rgmii_rx_ctl | bit) : (top.rgmii_rx_ctl & ~bit));
        break;
    }
    case 1:
        top.rgmii_rxc = uint8_t(top.rgmii_rxc | (1 << port_));
        break;
    case 2: {
        const uint16_t mask = uint16_t(0xF << (4 * port_));
        top.rgmii_rxd = uint16_t((top.rgmii_rxd & ~mask) | ((current_.data >> 4) << (4 * port_)));
        const uint8_t bit = uint8_t(1 << port_);
        const bool level = current_.valid != current_.error;
        top.rgmii_rx_ctl = uint8_t(level ? (top.rgmii_rx_ctl | bit) : (top.rgmii_rx_ctl & ~bit));
        break;
    }
    default:
        top.rgmii_rxc = uint8_t(top.rgmii_rxc & ~(1 << port_));
        break;
    }
    phase_ = (phase_ + 1) & 3;
    phase_time_ = now + uint64_t(std::llround(period() / 4.0));
}

// ---------------------------------------------------------------------------
// Bytes from the FPGA
// ---------------------------------------------------------------------------
void RgmiiPhy::observe(uint64_t now, Vmapper_top& top)
{
    const int txc = (top.rgmii_txc >> port_) & 1;
    if (txc != last_txc_)
        samples_.push_back(Sample{now + kClockDelay, txc != 0});
    last_txc_ = txc;
}

void RgmiiPhy::receive_byte(uint64_t now, uint8_t data, bool enable, bool error)
{
    const std::string where = "port " + std::to_string(port_) + " transmit: ";
    if (enable && error)
        report_.fail(now, where + "TX_ER asserted within a frame");

    if (enable) {
        if (!in_frame_) {
            if (idle_bytes_ < 12)
                report_.fail(now, where + "gap of " + std::to_string(idle_bytes_) + " bytes");
            in_frame_ = true;
            frame_.clear();
        }
        frame_.push_back(data);
        return;
    }

    if (in_frame_) {
        in_frame_ = false;
        idle_bytes_ = 1;
        size_t start = 0;
        while (start < frame_.size() && frame_[start] == 0x55)
            ++start;
        if (start != 7 || start >= frame_.size() || frame_[start] != 0xD5) {
            report_.fail(now, where + "frame without 7 preamble bytes and SFD");
            return;
        }
        frames_received += 1;
        if (on_frame)
            on_frame(port_, std::vector<uint8_t>(frame_.begin() + long(start) + 1, frame_.end()),
                     now);
        return;
    }
    idle_bytes_ += 1;
}

}  // namespace bench
