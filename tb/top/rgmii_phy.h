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

// The card receives neither a frame whose SFD falls in the second or third
// RXC cycle after the last data byte of the frame before it (early_sfd) nor
// one sent at 10 or 100 Mb/s (slow_link).
enum class LineError { none, fcs, runt, oversize, receive_error, early_sfd, slow_link };

// Bytes of 0x55 before the SFD, and the one of them (1 to length) that
// carries RX_ER, 0 for none
struct Preamble {
    int length     = 7;
    int error_byte = 0;
};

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

    // 10 or 100 Mb/s from the first idle RXC cycle at or after time on
    void set_speed(uint64_t time, int megabits);

    void send(uint64_t time, const std::vector<uint8_t>& bytes, LineError error,
              Preamble preamble = Preamble{});

    // Frame right behind the last one given to this PHY, after exactly idle
    // RXC cycles without RX_DV; false if no frame was given before
    bool follow(int idle, const std::vector<uint8_t>& bytes, Preamble preamble);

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
    // One RXC cycle: a byte at 1 Gb/s, a nibble on both edges at 10/100
    struct Symbol {
        uint8_t data = 0;
        bool    valid = false;
        bool    error = false;
        bool    first = false;
    };
    struct Piece {
        int                  idle = 0;
        Preamble             preamble;
        std::vector<uint8_t> bytes;
        LineError            error = LineError::none;
    };
    struct Queued {
        uint64_t           time = 0;
        long               order = 0;
        std::vector<Piece> pieces;
    };
    struct Started {
        std::vector<uint8_t> bytes;
        LineError            error = LineError::none;
    };
    struct Sample {
        uint64_t time = 0;
        bool     rising = false;
    };

    void   next_byte(uint64_t now);
    void   append(const Piece& piece, bool first_piece);
    void   receive_byte(uint64_t now, uint8_t data, bool enable, bool error);
    double period() const;

    int     port_;
    Report& report_;

    // Receive side of the FPGA: PHY to RGMII pins
    double   ppm_ = 0.0;
    double   drift_ = 0.0;
    uint64_t phase_time_ = 0;
    int      phase_ = 0;
    Symbol   current_;
    std::deque<Symbol>  symbols_;
    std::deque<Queued>  queue_;
    std::deque<Started> started_;
    long     given_ = 0;
    long     idle_cycles_ = 1000;
    bool     force_start_ = false;
    int      megabits_ = 1000;
    int      next_megabits_ = 1000;
    uint64_t speed_time_ = kNoEvent;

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
