// ===========================================================================
// framer_model.cpp : framer looping the line back with skew and faults
// ===========================================================================
#include "framer_model.h"

#include <algorithm>
#include <cmath>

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

// ---------------------------------------------------------------------------
// Far card on its own clock
// ---------------------------------------------------------------------------
void FramerModel::set_far_end(const FarEnd& far)
{
    far_setup_ = far;
    mapper::CardTiming timing;
    timing.build_line = true;
    far_ = std::make_unique<mapper::Card>(timing);
    far_period_ = 8.0L * kNs * (1.0L + (long double)far.ppm * 1e-6L);

    mapper::HostInput host;
    host.time = 1;
    host.kind = mapper::HostKind::configure;
    host.flow = far.flow;
    host.config.enable = true;
    host.config.port = far.port;
    host.config.step = far.step;
    host.config.burst = mapper::minimum_burst(far.step);
    host.config.window = mapper::recommended_window(far.step);
    host.config.size = 1024;
    far_->add_host(host);
    far_->line_observer = [this](uint64_t cycle, uint32_t word) {
        far_words_.emplace_back(cycle, word);
    };
    for (int flow = 0; flow < mapper::kFlows; ++flow)
        far_demapper_.set_route(flow, true, 0);
}

uint64_t FramerModel::far_time(uint64_t cycle) const
{
    return uint64_t(std::llround((long double)cycle * far_period_));
}

void FramerModel::far_traffic(uint64_t start, uint64_t end)
{
    // Admissions in odd far cycles after the line already built
    uint64_t cycle = uint64_t(std::ceil((long double)start / far_period_));
    cycle = std::max(cycle, far_built_ + 2) | 1;
    const uint64_t spacing = uint64_t(far_setup_.length + mapper::kLayerOneExtra);
    uint32_t seed = 1;
    for (; far_time(cycle) < end; cycle += spacing) {
        mapper::FrameInput frame;
        frame.time = cycle;
        frame.flow = far_setup_.flow;
        frame.length = far_setup_.length;
        frame.seed = 0x5EED0000u + seed++;
        frame.content = true;
        far_->add_frame(frame);
    }
}

// One more line frame of the far card, as edges on the line input pins: four
// bits per lane in each far cycle and the forwarded clock half a unit
// interval after every data transition.
void FramerModel::far_line_frame()
{
    far_words_.clear();
    const uint64_t last = far_built_ + mapper::kLineFrameWords - 1;
    far_->run(last);
    far_built_ = last + 1;

    const long double bit = far_period_ / 4.0L;
    for (const auto& entry : far_words_) {
        const long double start = (long double)entry.first * far_period_;
        for (int index = 0; index < 4; ++index) {
            const uint64_t time = uint64_t(std::llround(start + index * bit));
            for (int lane = 0; lane < mapper::kLanes; ++lane) {
                const int value = int((entry.second >> (4 * lane + index)) & 1);
                if (value != far_level_[size_t(lane)]) {
                    lanes_[size_t(lane)].push_back(Change{time, value});
                    far_level_[size_t(lane)] = value;
                }
            }
            far_clock_ ^= 1;
            clock_.push_back(Change{uint64_t(std::llround(start + (index + 0.5L) * bit)), far_clock_});
        }
        far_deframer_.push(entry.second);
    }

    // Expected drop-direction frames, reported at the far card's line frame end
    for (const mapper::PayloadWord& payload : far_deframer_.take())
        far_demapper_.push(payload, far_deframer_.in_frame());
    const uint64_t end = far_time(far_built_);
    for (const mapper::DropFrame& frame : far_demapper_.take()) {
        far_frames += 1;
        if (on_far_frame)
            on_far_frame(frame, end);
    }
}

uint64_t FramerModel::next_time() const
{
    uint64_t next = kNoEvent;
    if (far_)
        next = far_built_ == 0 ? 0 : far_time(far_built_) - 16 * kUs;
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
    // The far card stays at least 16 us ahead of the simulation.
    while (far_ && (far_built_ == 0 || far_time(far_built_) <= now + 16 * kUs))
        far_line_frame();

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
    if (data != last_data_ && !far_) {
        for (int lane = 0; lane < mapper::kLanes; ++lane) {
            const int value = (data >> lane) & 1;
            if (last_data_ < 0 || value != ((last_data_ >> lane) & 1))
                lanes_[size_t(lane)].push_back(Change{now, value});
        }
        last_data_ = data;
    }

    const int clock = top.line_tx_clk & 1;
    if (clock != last_clock_) {
        if (!far_)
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

    // A line frame is deframed when its last bit arrives. The last line word
    // of payload word j is 8 + (64 j + 63) / 20, which dates each frame's end
    // on the pins.
    int position = 0;
    for (const mapper::PayloadWord& payload : deframer_.take()) {
        if (payload.frame_start) {
            position = 0;
            line_frames += 1;
            if (on_line_frame)
                on_line_frame(deframer_.remote_defect, now);
        }
        demapper_.push(payload, deframer_.in_frame());
        const int first_word = mapper::kOverheadWords + 64 * position / 20;
        const int last_word = mapper::kOverheadWords + (64 * position + 63) / 20;
        const uint64_t early = uint64_t(mapper::kLineFrameWords - 1 - last_word);
        recent_.emplace_back(payload.word, line_words - mapper::kLineFrameWords + first_word);
        if (recent_.size() > size_t(mapper::kPayloadWords))
            recent_.pop_front();
        position += 1;
        for (const mapper::DropFrame& frame : demapper_.take()) {
            // The header is the word before the frame's data words.
            const size_t back = size_t(1 + (frame.length + 7) / 8);
            if (on_header && recent_.size() >= back) {
                const auto& header = recent_[recent_.size() - back];
                on_header(frame, header.first, uint64_t(line_words - 1 - header.second), early);
            }
            if (on_frame)
                on_frame(frame, now, early);
        }
    }
    (void)report_;
}

}  // namespace bench
