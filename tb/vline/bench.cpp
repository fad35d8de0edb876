// ===========================================================================
// bench.cpp : clocks, pins, register bus and case reporting
// ===========================================================================
#include "bench.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <limits>

namespace vline {

// ---------------------------------------------------------------------------
// Reporting
// ---------------------------------------------------------------------------
std::string format(const char* pattern, ...)
{
    char text[1024];
    va_list args;
    va_start(args, pattern);
    vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

void Report::result(const std::string& name, const std::string& basis, bool pass,
                    const std::string& detail)
{
    if (pass)
        passed_ += 1;
    else
        failed_ += 1;
    std::printf("%-4s %-34s %-28s %s\n", pass ? "PASS" : "FAIL", name.c_str(),
                basis.c_str(), detail.c_str());
    std::fflush(stdout);
}

int Report::finish() const
{
    std::printf("%d passed, %d failed\n", passed_, failed_);
    std::fflush(stdout);
    return failed_ == 0 ? 0 : 1;
}

Case::Case(Report& report, const std::string& name, const std::string& basis)
    : report_(report), name_(name), basis_(basis)
{
}

Case::~Case()
{
    close();
}

void Case::close()
{
    if (closed_)
        return;
    closed_ = true;
    std::string detail;
    if (failures_ == 0)
        detail = notes_;
    else
        detail = first_ + (failures_ > 1 ? format(" (%d more)", failures_ - 1) : "") +
                 (notes_.empty() ? "" : "; " + notes_);
    report_.result(name_, basis_, failures_ == 0, detail);
}

void Case::fail(const std::string& message)
{
    if (failures_ == 0)
        first_ = message;
    failures_ += 1;
    if (std::getenv("VLINE_VERBOSE") != nullptr)
        std::printf("     %s: %s\n", name_.c_str(), message.c_str());
}

bool Case::expect(bool condition, const std::string& message)
{
    if (!condition)
        fail(message);
    return condition;
}

void Case::note(const std::string& text)
{
    notes_ += (notes_.empty() ? "" : ", ") + text;
}

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
Bench::Bench() : random(20261221), top_(new Vvline_top)
{
    Vvline_top& pins = *top_;
    pins.tx_eclk = 0;
    pins.tx_eclk90 = 0;
    pins.framer_eclk = 0;
    pins.framer_data = 0;
    pins.loopback = 0;
    pins.reset_n = 0;
    pins.soft_core = 0;
    pins.soft_line_rx = 0;
    pins.fw_valid = 0;
    pins.rdi_from_demapper = 0;
    pins.rdi_in = 0;
    pins.direct = 0;
    pins.direct_valid = 0;
    pins.direct_line_ok = 0;
    pins.eg_free = 0;
    pins.gr_take = 0;
    pins.gr_deadline = 0;
    pins.now = 0;
    pins.bus_we = 0;
    pins.bus_re = 0;
    pins.line_bus_we = 0;
    pins.line_bus_re = 0;
    pins.crc_seed = 0;
    pins.crc_data = 0;
    pins.eval();
}

Bench::~Bench()
{
    top_->final();
}

int64_t Bench::framer_edge_time(int64_t edge) const
{
    return framer_base_ + edge * framer_half_;
}

void Bench::set_framer_offset_ppm(double ppm)
{
    // Keep the next edge where it is and change the spacing after it
    const int64_t next = framer_edge_time(framer_edge_);
    framer_half_ = int64_t(double(kTxHalf) * (1.0 + ppm * 1e-6) + 0.5);
    framer_base_ = next - framer_edge_ * framer_half_;
}

void Bench::stop_framer_clock()
{
    framer_running_ = false;
}

void Bench::start_framer_clock()
{
    if (framer_running_)
        return;
    framer_running_ = true;
    framer_base_ = now_ + framer_half_ - framer_edge_ * framer_half_;
    data_pending_ = true;
}

void Bench::apply_framer_data()
{
    uint8_t value = 0;
    if (lanes_ != nullptr) {
        for (int lane = 0; lane < 5; ++lane)
            value |= uint8_t((lanes_->bit(lane, framer_edge_) & 1) << lane);
        lanes_->presented(framer_edge_, value);
    }
    top_->framer_data = value;
    data_pending_ = false;
}

void Bench::apply_framer_edge()
{
    framer_level_ = !framer_level_;
    top_->framer_eclk = framer_level_;
    framer_edge_ += 1;
    data_pending_ = true;
}

// One event time: data first, then the clock edges that fall on it
void Bench::step()
{
    constexpr int64_t never = std::numeric_limits<int64_t>::max();
    const int64_t edge_at = framer_running_ ? framer_edge_time(framer_edge_) : never;
    const int64_t data_at = framer_running_ && data_pending_ ? edge_at - framer_half_ / 2 : never;
    const int64_t at = std::min({next_tx_, next_tx90_, edge_at, data_at});
    now_ = at;

    if (data_at == at)
        apply_framer_data();
    if (edge_at == at)
        apply_framer_edge();
    if (next_tx_ == at) {
        tx_level_ = !tx_level_;
        top_->tx_eclk = tx_level_;
        next_tx_ += kTxHalf;
    }
    if (next_tx90_ == at) {
        tx90_level_ = !tx90_level_;
        top_->tx_eclk90 = tx90_level_;
        next_tx90_ += kTxHalf;
    }
    top_->eval();

    if (top_->line_tx_clk != last_tx_clk_) {
        last_tx_clk_ = top_->line_tx_clk;
        if (capture_) {
            for (int lane = 0; lane < 5; ++lane)
                tx_bits[lane].push_back(uint8_t((top_->line_tx_data >> lane) & 1));
            tx_bit_time.push_back(now_);
        }
    }

    if (top_->rst_line_rx_n != last_line_reset_) {
        last_line_reset_ = top_->rst_line_rx_n;
        if (last_line_reset_) {
            line_release_time = now_;
            if (on_line_release)
                on_line_release();
        }
    }

    if (top_->core_clk && !last_core_clk_) {
        last_core_clk_ = 1;
        core_cycles_ += 1;
        top_->now = time_of(core_cycles_);
        for (size_t index = 0; index < agents_.size(); ++index)
            agents_[index]();
    } else if (!top_->core_clk) {
        last_core_clk_ = 0;
    }
}

void Bench::cycles(uint64_t count)
{
    const uint64_t target = core_cycles_ + count;
    while (core_cycles_ < target)
        step();
}

bool Bench::wait_for(const std::function<bool()>& condition, uint64_t limit)
{
    for (uint64_t cycle = 0; cycle < limit; ++cycle) {
        if (condition())
            return true;
        cycles(1);
    }
    return condition();
}

void Bench::run_for(int64_t duration)
{
    const int64_t target = now_ + duration;
    while (now_ < target)
        step();
}

// ---------------------------------------------------------------------------
// Register bus
// ---------------------------------------------------------------------------
uint32_t Bench::read(int block, int address)
{
    Vvline_top& pins = *top_;
    pins.bus_addr = uint8_t(address);
    if (block == 7)
        pins.line_bus_re = 1;
    else
        pins.bus_re = 1;
    cycles(1);
    pins.line_bus_re = 0;
    pins.bus_re = 0;
    for (int cycle = 0; cycle < 64; ++cycle) {
        cycles(1);
        if (pins.bus_ack)
            return pins.bus_rdata;
    }
    bus_error = true;
    return 0;
}

void Bench::write(int block, int address, uint32_t value)
{
    Vvline_top& pins = *top_;
    pins.bus_addr = uint8_t(address);
    pins.bus_wdata = value;
    if (block == 7)
        pins.line_bus_we = 1;
    else
        pins.bus_we = 1;
    cycles(1);
    pins.line_bus_we = 0;
    pins.bus_we = 0;
    for (int cycle = 0; cycle < 64; ++cycle) {
        cycles(1);
        if (pins.bus_ack)
            return;
    }
    bus_error = true;
}

// ---------------------------------------------------------------------------
// Power-on reset
// ---------------------------------------------------------------------------
void Bench::power_on_reset()
{
    top_->reset_n = 0;
    cycles(8);
    top_->reset_n = 1;
    cycles(4);
}

}  // namespace vline
