// ===========================================================================
// bench.h : clocks, pins, register bus and case reporting
// ===========================================================================
#ifndef VLINE_BENCH_H
#define VLINE_BENCH_H

#include <cstdint>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vvline_top.h"

namespace vline {

// ---------------------------------------------------------------------------
// Time
// ---------------------------------------------------------------------------
// All times are in femtoseconds. One core cycle is 8 ns.
constexpr int64_t kNs          = 1000000;
constexpr int64_t kUs          = 1000 * kNs;
constexpr int64_t kTxHalf      = 2 * kNs;
constexpr int64_t kCoreCycle   = 8 * kNs;
constexpr int64_t kLineFrameFs = 1000 * kCoreCycle;

// ---------------------------------------------------------------------------
// Case reporting
// ---------------------------------------------------------------------------
class Report {
public:
    void result(const std::string& name, const std::string& basis, bool pass,
                const std::string& detail);
    int  finish() const;

private:
    int passed_ = 0;
    int failed_ = 0;
};

class Case {
public:
    Case(Report& report, const std::string& name, const std::string& basis);
    ~Case();

    // Records a failure, keeping the first message for the report line
    void fail(const std::string& message);
    bool expect(bool condition, const std::string& message);
    void note(const std::string& text);

    // Prints the report line; the destructor does it if not done before
    void close();

private:
    Report&     report_;
    std::string name_;
    std::string basis_;
    int         failures_ = 0;
    bool        closed_ = false;
    std::string first_;
    std::string notes_;
};

std::string format(const char* pattern, ...);

// ---------------------------------------------------------------------------
// Framer side of the line: lane bits presented on the receive pins
// ---------------------------------------------------------------------------
class LaneBits {
public:
    virtual ~LaneBits() = default;
    // Bit presented on lane l for framer clock edge n
    virtual int bit(int lane, int64_t edge) = 0;
    // The five bits presented for edge n, lane l at bit l
    virtual void presented(int64_t edge, uint8_t value) { (void)edge; (void)value; }
};

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
class Bench {
public:
    Bench();
    ~Bench();

    Vvline_top& top() { return *top_; }
    int64_t     now() const { return now_; }
    uint64_t    core_cycles() const { return core_cycles_; }

    // The core time counter on the encapsulator's now input, 24 bits. It
    // holds time_of(n) in the cycle after rising edge n.
    uint32_t time_origin = 0;
    uint32_t time_of(uint64_t cycle) const { return uint32_t(cycle + time_origin) & 0xFFFFFF; }

    // Agents run after every rising core_clk edge, in the order added
    void add_agent(std::function<void()> agent) { agents_.push_back(std::move(agent)); }

    // Advance by whole core cycles, or until a condition holds
    void cycles(uint64_t count);
    bool wait_for(const std::function<bool()>& condition, uint64_t limit);
    void run_for(int64_t duration);

    // Framer clock: 250 MHz less the offset in ppm, stopped and restarted
    void set_framer_offset_ppm(double ppm);
    void stop_framer_clock();
    void start_framer_clock();
    int64_t framer_edge() const { return framer_edge_; }
    int64_t framer_edge_time(int64_t edge) const;
    void set_lane_bits(LaneBits* source) { lanes_ = source; }

    // Bits seen on the transmit pins at every forwarded clock edge
    void capture_tx(bool on) { capture_ = on; }
    std::vector<uint8_t> tx_bits[5];
    std::vector<int64_t> tx_bit_time;

    // Register bus: blocks 8'h07 (line) and 8'h08
    uint32_t read(int block, int address);
    void     write(int block, int address, uint32_t value);
    bool     bus_error = false;

    // Called in the step in which the line receive domain leaves reset
    std::function<void()> on_line_release;
    int64_t line_release_time = -1;

    void power_on_reset();

    std::mt19937_64 random;

private:
    void step();
    void apply_framer_edge();
    void apply_framer_data();

    std::unique_ptr<Vvline_top> top_;
    int64_t  now_ = 0;
    uint64_t core_cycles_ = 0;

    int64_t next_tx_   = 0;
    int64_t next_tx90_ = kNs;
    bool    tx_level_  = false;
    bool    tx90_level_ = false;

    // Framer edge n is at framer_base_ + n * framer_half_
    int64_t framer_half_ = kTxHalf;
    int64_t framer_base_ = 0;
    int64_t framer_edge_ = 0;
    bool    framer_running_ = true;
    bool    framer_level_ = false;
    bool    data_pending_ = true;
    LaneBits* lanes_ = nullptr;

    bool capture_ = false;
    int  last_tx_clk_ = 0;
    int  last_core_clk_ = 0;
    int  last_line_reset_ = 0;

    std::vector<std::function<void()>> agents_;
};

}  // namespace vline

#endif
