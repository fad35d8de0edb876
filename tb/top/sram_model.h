// ===========================================================================
// sram_model.h : 1M x 72 pipelined no-bus-latency SRAM
// ===========================================================================
#ifndef TOP_SRAM_MODEL_H
#define TOP_SRAM_MODEL_H

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <unordered_map>

#include "pins.h"

namespace bench {

using Codeword = std::array<uint32_t, 3>;

class SramModel : public PinModel {
public:
    // Assumed part figures, as budgeted in the datasheet
    static constexpr uint64_t kSetup      = 1500 * kPs;
    static constexpr uint64_t kHold       = 500 * kPs;
    static constexpr uint64_t kClockToOut = 4000 * kPs;
    static constexpr uint64_t kOutHold    = 1500 * kPs;
    static constexpr uint64_t kClockToOff = 3000 * kPs;
    static constexpr uint64_t kClockToOn  = 1000 * kPs;
    static constexpr uint64_t kFlight     = 500 * kPs;

    // FPGA clock to pad, 2.5 ns fast to 4.0 ns slow, assumed
    void set_pad_delay(uint64_t delay) { pad_delay_ = delay; }

    // Turnaround dummy writes go here with DQ undriven.
    static constexpr uint32_t kDummyAddress = 0xFFFFF;

    explicit SramModel(Report& report);

    // Whether a write to a word address is allowed now, and whether that
    // word opens a frame (a descriptor)
    std::function<bool(uint32_t address, bool* descriptor, uint64_t time)> write_check;
    // Whether the last sram_clk edge launched its command from the sixth
    // edge of an SRAM domain reset on, when no write may leave
    std::function<bool()> launched_in_reset;
    // Reports a stored word that had bits flipped
    std::function<void(uint32_t address, bool descriptor, int bits)> on_error;

    // The next write of the given kind has bits flipped after it is stored.
    void inject(bool descriptor, int bits);

    uint64_t next_time() const override;
    void     drive(uint64_t now, Vmapper_top& top) override;
    void     observe(uint64_t now, Vmapper_top& top) override;

    long reads  = 0;
    long writes = 0;

private:
    struct Command {
        bool     valid = false;
        bool     write = false;
        uint32_t address = 0;
    };
    // Read data at the FPGA pins, and the SRAM's drive at its own pins,
    // both kept in the time of the FPGA's pin registers
    struct Output {
        uint64_t time = 0;
        Codeword data{};
    };
    struct Drive {
        uint64_t time = 0;
        bool     on = false;
    };

    void clock_edge(uint64_t now, Vmapper_top& top);

    Report& report_;
    std::unordered_map<uint32_t, Codeword> memory_;
    std::deque<Output> outputs_;
    std::deque<Drive>  drives_;
    uint64_t pad_delay_ = 4000 * kPs;
    Command  pipeline_[3];
    int      last_clock_ = 0;
    uint64_t last_edge_ = 0;

    // Pin values and change times, as seen before each evaluation
    uint32_t last_address_ = 0;
    int      last_we_n_ = 1;
    Codeword last_dq_{};
    Codeword last_enable_{};
    uint64_t address_changed_ = 0;
    uint64_t dq_changed_ = 0;

    bool     driving_ = false;
    bool     armed_ = false;
    bool     armed_descriptor_ = false;
    int      armed_bits_ = 0;
    uint64_t last_edge_seen_ = 0;
};

}  // namespace bench

#endif
