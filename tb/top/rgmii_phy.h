// ===========================================================================
// rgmii_phy.h : RGMII PHY with a drifting receive clock
// ===========================================================================
#ifndef TOP_RGMII_PHY_H
#define TOP_RGMII_PHY_H

#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "pins.h"

namespace bench {

enum class LineError { none, fcs, runt, oversize, receive_error };

class RgmiiPhy : public PinModel {
public:
    // Frame whose preamble starts now; the bytes run from DA to FCS
    using StartHook = std::function<void(int port, const std::vector<uint8_t>& bytes,
                                         LineError error, uint64_t time)>;
    // Frame received from the FPGA, preamble and SFD removed
    using FrameHook = std::function<void(int port, const std::vector<uint8_t>& bytes,
                                         uint64_t time)>;

    RgmiiPhy(int port, Report& report);

    // Clock offset in ppm and its drift in ppm per ms, held within +/-100
    void set_clock(double ppm, double drift);

    void send(uint64_t time, const std::vector<uint8_t>& bytes, LineError error);

    // Starts the next queued frame at the next byte, ahead of its time
    void start_now();

    uint64_t next_time() const override;
    void     drive(uint64_t now, Vmapper_top& top) override;
    void     observe(uint64_t now, Vmapper_top& top) override;

    StartHook on_start;
    FrameHook on_frame;

    long frames_sent     = 0;
    long frames_received = 0;
    double ppm_now() const;

private:
    struct Symbol {
        uint8_t data = 0;
        bool    valid = false;
        bool    error = false;
    };
    struct Queued {
        uint64_t             time = 0;
        std::vector<uint8_t> bytes;
        LineError            error = LineError::none;
    };
    struct Sample {
        uint64_t time = 0;
        bool     rising = false;
    };

    void   next_byte(uint64_t now);
    void   receive_byte(uint64_t now, uint8_t data, bool enable, bool error);
    double period() const;

    int     port_;
    Report& report_;

    // Receive side of the FPGA: PHY to RGMII pins
    double   ppm_ = 0.0;
    double   drift_ = 0.0;
    uint64_t phase_time_ = 0;
    int      phase_ = 0;
    uint64_t half_ = 4 * kNs;
    Symbol   current_;
    std::deque<Symbol> symbols_;
    std::deque<Queued> queue_;
    bool     force_start_ = false;

    // Transmit side of the FPGA: RGMII pins to PHY
    std::deque<Sample> samples_;
    int      last_txc_ = 0;
    uint8_t  low_nibble_ = 0;
    bool     low_enable_ = false;
    bool     in_frame_ = false;
    long     idle_bytes_ = 1000;
    std::vector<uint8_t> frame_;
};

}  // namespace bench

#endif
