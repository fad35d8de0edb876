// ===========================================================================
// framer_model.h : framer looping the line back with skew and faults
// ===========================================================================
#ifndef TOP_FRAMER_MODEL_H
#define TOP_FRAMER_MODEL_H

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <utility>
#include <vector>

#include "card.h"
#include "demapper.h"
#include "line_format.h"
#include "pins.h"
#include "rates.h"

namespace bench {

class FramerModel : public PinModel {
public:
    static constexpr uint64_t kBit = 2 * kNs;

    explicit FramerModel(Report& report);

    // Fixed delay of the loop, and extra delay per lane in bits
    void set_delay(uint64_t delay) { delay_ = delay; }
    void set_skew(int lane, int bits) { skew_[size_t(lane)] = bits; }

    // Forwarded clock held low from time for length
    void clock_loss(uint64_t time, uint64_t length);
    // One more bit of delay on a lane from time on
    void slip(uint64_t time, int lane);

    // Every frame deframed from the line output, with its header. early is
    // the number of core cycles by which the end of its last payload word
    // on the line pins precedes time.
    std::function<void(const mapper::DropFrame& frame, uint64_t time, uint64_t early)> on_frame;
    // Every line frame deframed, with its RDI bit
    std::function<void(bool rdi, uint64_t time)> on_line_frame;

    // Header word of each frame passed to on_frame, called just before it.
    // header_early and last_early are the core cycles by which the line
    // words carrying the header's first bit and the frame's last bit
    // precede the current one on the line pins.
    std::function<void(const mapper::DropFrame& frame, uint64_t header, uint64_t header_early,
                       uint64_t last_early)>
        on_header;

    // Far end: instead of the loopback, the line input carries the containers
    // of a far card, built by the reference model on the far card's own
    // clock, whose period is 8 ns x (1 + ppm x 10^-6). One flow at k steps
    // is offered frames of length bytes back to back at the far card's
    // 1 Gb/s from start to end (bench times).
    struct FarEnd {
        int    flow   = 0;
        int    port   = 0;
        int    step   = 500;
        int    length = 1522;
        double ppm    = 0.0;
    };
    void set_far_end(const FarEnd& far);
    void far_traffic(uint64_t start, uint64_t end);
    bool far_end() const { return far_ != nullptr; }

    // Every frame the far card sends, at the time its last word is driven
    std::function<void(const mapper::DropFrame& frame, uint64_t time)> on_far_frame;
    long far_frames = 0;

    uint64_t next_time() const override;
    void     drive(uint64_t now, Vmapper_top& top) override;
    void     observe(uint64_t now, Vmapper_top& top) override;

    long line_words  = 0;
    long line_frames = 0;
    const mapper::LineDeframer& deframer() const { return deframer_; }
    const mapper::Demapper& demapper() const { return demapper_; }

private:
    struct Change {
        uint64_t time;
        int      value;
    };
    struct Fault {
        uint64_t time;
        uint64_t length;
        int      lane;
    };

    uint64_t lane_delay(int lane) const;
    void     capture_bit(uint64_t now, uint8_t lanes);
    uint64_t far_time(uint64_t cycle) const;
    void     far_line_frame();

    Report& report_;
    uint64_t delay_ = 3 * kNs;
    std::array<int, mapper::kLanes> skew_{};

    // Capture of the FPGA's line output, with the payload words of about
    // one line frame and the line word index of each one's first bit
    int      last_clock_ = 0;
    std::deque<std::pair<uint64_t, long>> recent_;
    std::array<std::vector<uint8_t>, mapper::kLanes> bits_;
    mapper::LineDeframer deframer_;
    mapper::Demapper     demapper_;

    // Loopback replay
    std::array<std::deque<Change>, mapper::kLanes> lanes_;
    std::deque<Change> clock_;
    int last_data_ = -1;
    std::deque<Fault> faults_;
    uint64_t clock_stopped_until_ = 0;

    // Far card and the line words it has built
    FarEnd                        far_setup_;
    std::unique_ptr<mapper::Card> far_;
    long double                   far_period_ = 8.0L * kNs;
    uint64_t                      far_built_ = 0;
    std::vector<std::pair<uint64_t, uint32_t>> far_words_;
    mapper::LineDeframer          far_deframer_;
    mapper::Demapper              far_demapper_;
    int                           far_clock_ = 0;
    std::array<int, mapper::kLanes> far_level_{};
};

}  // namespace bench

#endif
