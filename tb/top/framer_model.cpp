// ===========================================================================
// framer_model.cpp : framer looping the line back with skew and faults
// ===========================================================================
#include "framer_model.h"

#include <algorithm>

namespace bench {

FramerModel::FramerModel(Report& report) : report_(report)
{
    for (int flow = 0; flow < mapper::kFlows; ++flow)
        demapper_.set_route(flow, true, 0);
}

void FramerModel::clock_loss(uint64_t time, uint64_t length)
{
    faults_.push_back(Fault{time, length, -1});
}

void FramerModel::slip(uint64_t time, int lane)
{
    faults_.push_back(Fault{time, 0, lane});
}

uint64_t FramerModel::lane_delay(int lane) const
{
    return delay_ + uint64_t(skew_[size_t(lane)]) * kBit;
}

uint64_t FramerModel::next_time() const
{
    uint64_t next = kNoEvent;
    for (int lane = 0; lane < mapper::kLanes; ++lane)
        if (!lanes_[size_t(lane)].empty())
            next = std::min(next, lanes_[size_t(lane)].front().time + lane_delay(lane));
    if (!clock_.empty())
        next = std::min(next, clock_.front().time + delay_);
    if (!faults_.empty())
        next = std::min(next, faults_.front().time);
    return next;
}

// ---------------------------------------------------------------------------
// Loopback onto the line receive pins
// ---------------------------------------------------------------------------
void FramerModel::drive(uint64_t now, Vmapper_top& top)
{
    while (!faults_.empty() && faults_.front().time <= now) {
        const Fault fault = faults_.front();
        faults_.pop_front();
        if (fault.lane < 0)
            clock_stopped_until_ = now + fault.length;
        else
            skew_[size_t(fault.lane)] += 1;
    }

    for (int lane = 0; lane < mapper::kLanes; ++lane) {
        auto& changes = lanes_[size_t(lane)];
        while (!changes.empty() && changes.front().time + lane_delay(lane) <= now) {
            const uint8_t bit = uint8_t(1 << lane);
            top.line_rx_data = uint8_t(changes.front().value ? (top.line_rx_data | bit)
                                                             : (top.line_rx_data & ~bit));
            changes.pop_front();
        }
    }
    while (!clock_.empty() && clock_.front().time + delay_ <= now) {
        top.line_rx_clk = uint8_t(now < clock_stopped_until_ ? 0 : clock_.front().value);
        clock_.pop_front();
    }
}

// ---------------------------------------------------------------------------
// Capture of the FPGA's line output at the forwarded clock's edges
// ---------------------------------------------------------------------------
void FramerModel::observe(uint64_t now, Vmapper_top& top)
{
    const int data = top.line_tx_data & 0x1F;
    if (data != last_data_) {
        for (int lane = 0; lane < mapper::kLanes; ++lane) {
            const int value = (data >> lane) & 1;
            if (last_data_ < 0 || value != ((last_data_ >> lane) & 1))
                lanes_[size_t(lane)].push_back(Change{now, value});
        }
        last_data_ = data;
    }

    const int clock = top.line_tx_clk & 1;
    if (clock != last_clock_) {
        clock_.push_back(Change{now, clock});
        capture_bit(now, uint8_t(data));
    }
    last_clock_ = clock;
}

void FramerModel::capture_bit(uint64_t now, uint8_t lanes)
{
    for (int lane = 0; lane < mapper::kLanes; ++lane)
        bits_[size_t(lane)].push_back(uint8_t((lanes >> lane) & 1));
    if (bits_[0].size() < 4)
        return;

    // Four bits per lane make one 20-bit word. Its phase does not matter,
    // because the deframer finds each lane's alignment word at any bit.
    uint32_t word = 0;
    for (int lane = 0; lane < mapper::kLanes; ++lane) {
        for (int index = 0; index < 4; ++index)
            word |= uint32_t(bits_[size_t(lane)][size_t(index)]) << (4 * lane + index);
        bits_[size_t(lane)].clear();
    }
    line_words += 1;
    deframer_.push(word);

    for (const mapper::PayloadWord& payload : deframer_.take()) {
        if (payload.frame_start) {
            line_frames += 1;
            if (on_line_frame)
                on_line_frame(deframer_.remote_defect, now);
        }
        demapper_.push(payload, deframer_.in_frame());
    }
    for (const mapper::DropFrame& frame : demapper_.take())
        if (on_frame)
            on_frame(frame, now);
    (void)report_;
}

}  // namespace bench
