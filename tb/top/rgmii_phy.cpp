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

double RgmiiPhy::period() const
{
    return 8.0 * double(kNs) * (1.0 + ppm_now() * 1e-6);
}

void RgmiiPhy::send(uint64_t time, const std::vector<uint8_t>& bytes, LineError error)
{
    // Kept in time order, so that frames given by several send lines
    // interleave; frames of one time keep the order in which they were given.
    auto place = queue_.end();
    while (place != queue_.begin() && std::prev(place)->time > time)
        --place;
    queue_.insert(place, Queued{time, bytes, error});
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
// Byte stream towards the FPGA
// ---------------------------------------------------------------------------
void RgmiiPhy::next_byte(uint64_t now)
{
    if (symbols_.empty() && !queue_.empty() &&
        (queue_.front().time <= now || force_start_)) {
        force_start_ = false;
        Queued frame = queue_.front();
        queue_.pop_front();

        std::vector<uint8_t> bytes = frame.bytes;
        if (frame.error == LineError::fcs)
            bytes.back() ^= 0x01;
        if (on_start)
            on_start(port_, bytes, frame.error, now);
        frames_sent += 1;

        for (int index = 0; index < 7; ++index)
            symbols_.push_back(Symbol{0x55, true, false});
        symbols_.push_back(Symbol{0xD5, true, false});
        for (size_t index = 0; index < bytes.size(); ++index) {
            const bool error = frame.error == LineError::receive_error && index == bytes.size() / 2;
            symbols_.push_back(Symbol{bytes[index], true, error});
        }
        for (int index = 0; index < 12; ++index)
            symbols_.push_back(Symbol{0, false, false});
    }

    if (symbols_.empty()) {
        current_ = Symbol{};
    } else {
        current_ = symbols_.front();
        symbols_.pop_front();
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
    const uint64_t quarter = uint64_t(std::llround(period() / 4.0));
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
    phase_time_ = now + quarter;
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
