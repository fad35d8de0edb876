// ===========================================================================
// sram_model.cpp : 1M x 72 pipelined no-bus-latency SRAM
// ===========================================================================
#include "sram_model.h"

#include <algorithm>

namespace bench {

static Codeword read_bus(const VlWide<3>& bus)
{
    return Codeword{bus[0], bus[1], bus[2] & 0xFF};
}

SramModel::SramModel(Report& report) : report_(report) {}

void SramModel::inject(bool descriptor, int bits)
{
    armed_ = true;
    armed_descriptor_ = descriptor;
    armed_bits_ = bits;
}

uint64_t SramModel::next_time() const
{
    uint64_t next = outputs_.empty() ? kNoEvent : outputs_.front().time;
    if (!drives_.empty())
        next = std::min(next, drives_.front().time);
    return next;
}

// ---------------------------------------------------------------------------
// Read data driven onto DQ
// ---------------------------------------------------------------------------
void SramModel::drive(uint64_t now, Vmapper_top& top)
{
    while (!drives_.empty() && drives_.front().time <= now) {
        driving_ = drives_.front().on;
        drives_.pop_front();
    }
    while (!outputs_.empty() && outputs_.front().time <= now) {
        const Output output = outputs_.front();
        outputs_.pop_front();
        for (int index = 0; index < 3; ++index)
            top.sram_dq[index] = output.data[size_t(index)];
    }
}

// ---------------------------------------------------------------------------
// Pins after each evaluation: timing checks and clock edges
// ---------------------------------------------------------------------------
void SramModel::observe(uint64_t now, Vmapper_top& top)
{
    const uint32_t address = top.sram_a & 0xFFFFF;
    const int we_n = top.sram_we_n & 1;
    const Codeword dq = read_bus(top.sram_dq__out);
    const Codeword enable = read_bus(top.sram_dq__en);

    // Hold: nothing may change within kHold after an edge.
    const bool address_moved = address != last_address_ || we_n != last_we_n_;
    const bool dq_moved = dq != last_dq_ || enable != last_enable_;
    if ((address_moved || dq_moved) && last_edge_seen_ != 0 && now - last_edge_ < kHold)
        report_.fail(now, "SRAM hold time violated after the clock edge");

    // Contention: the FPGA drives DQ while the SRAM drives its read data.
    if (driving_ && (enable[0] | enable[1] | enable[2]) != 0)
        report_.fail(now, "SRAM data bus driven from both sides");

    const int clock = top.sram_clk & 1;
    if (clock && !last_clock_) {
        if (address_moved || dq_moved)
            report_.fail(now, "SRAM pins change together with the clock edge");
        clock_edge(now, top);
    }
    last_clock_ = clock;

    if (address_moved)
        address_changed_ = now;
    if (dq_moved)
        dq_changed_ = now;
    last_address_ = address;
    last_we_n_ = we_n;
    last_dq_ = dq;
    last_enable_ = enable;
}

void SramModel::clock_edge(uint64_t now, Vmapper_top& top)
{
    (void)top;
    last_edge_ = now;
    last_edge_seen_ = now;

    // The SRAM samples the values held before this edge.
    if (now - address_changed_ < kSetup)
        report_.fail(now, "SRAM address or WE_N setup time violated");

    Command command;
    command.valid = true;
    command.write = last_we_n_ == 0;
    command.address = last_address_;
    if (command.write && launched_in_reset && launched_in_reset())
        report_.fail(now, "WE_N low while the SRAM domain is in reset");

    // Write data phase of the command two edges back
    const Command& data_phase = pipeline_[1];
    if (data_phase.valid && data_phase.write && data_phase.address == kDummyAddress) {
        memory_[data_phase.address] = last_dq_;
    } else if (data_phase.valid && data_phase.write) {
        if (now - dq_changed_ < kSetup)
            report_.fail(now, "SRAM write data setup time violated");
        if (last_enable_[0] != 0xFFFFFFFFu || last_enable_[1] != 0xFFFFFFFFu ||
            last_enable_[2] != 0xFF)
            report_.fail(now, "SRAM write data phase without DQ driven");

        bool descriptor = false;
        if (write_check && !write_check(data_phase.address, &descriptor, now))
            report_.fail(now, "SRAM write outside an open reservation at word " +
                                  std::to_string(data_phase.address));
        Codeword stored = last_dq_;
        if (armed_ && armed_descriptor_ == descriptor) {
            armed_ = false;
            stored[0] ^= 1u << 3;
            if (armed_bits_ > 1)
                stored[1] ^= 1u << 8;
            if (on_error)
                on_error(data_phase.address, descriptor, armed_bits_);
        }
        memory_[data_phase.address] = stored;
        writes += 1;
    }

    // Reads and writes both use the bus cycle that ends two edges after the
    // command: a read's data leaves kClockToOut after the next edge and holds
    // for kOutHold after the one after, and the SRAM releases DQ kClockToOff
    // after an edge that starts no read data. The SRAM sees every FPGA pin
    // one pad delay and one flight late, and its data take another flight
    // back, so the data reach the FPGA that much later. The drive itself is
    // compared with the FPGA's in the same shifted time, which cancels out.
    const uint64_t round_trip = pad_delay_ + 2 * kFlight;
    const Command& read_phase = pipeline_[0];
    Output invalid;
    invalid.time = now + kOutHold + round_trip;
    invalid.data = Codeword{0xA5A5A5A5u, 0x5A5A5A5Au, 0x3C};
    outputs_.push_back(invalid);
    if (read_phase.valid && !read_phase.write) {
        Output output;
        output.time = now + kClockToOut + round_trip;
        auto found = memory_.find(read_phase.address);
        output.data = found == memory_.end() ? Codeword{0, 0, 0} : found->second;
        outputs_.push_back(output);
        drives_.push_back(Drive{now + kClockToOn, true});
        reads += 1;
    } else {
        drives_.push_back(Drive{now + kClockToOff, false});
    }

    pipeline_[1] = pipeline_[0];
    pipeline_[0] = command;
}

}  // namespace bench

