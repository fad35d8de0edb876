// ===========================================================================
// egress.h : egress buffer, held queues and playout times
// ===========================================================================
#ifndef MAPPER_MODEL_EGRESS_H
#define MAPPER_MODEL_EGRESS_H

#include <cstddef>
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

namespace mapper {

// ---------------------------------------------------------------------------
// Received line time and playout time, 18 bits
// ---------------------------------------------------------------------------
constexpr int      kTimeBits        = 18;
constexpr uint32_t kTimeMask        = (1u << kTimeBits) - 1;
constexpr int      kHoldDelay       = 6500;
constexpr int      kHeldQueues      = 10;
constexpr int      kEgressWords     = 4096;
constexpr int      kEgressStartRoom = 5;
constexpr int      kDeferralLimit   = 1542;

// Tr of payload word w of the n-th line frame received since in-frame
uint32_t received_time(uint64_t line_frame, int payload_word);

// Tp = Tr(header) + 4 x stamp + H
uint32_t playout_time(uint32_t received, int stamp, int hold_delay);

// (sender_now - Tp) read as a signed 18-bit value is not negative
bool playout_due(uint32_t sender_now, uint32_t playout);

// (Tp - sender_now) read as a signed 18-bit value is negative: HELD_LATE
bool playout_passed(uint32_t sender_now, uint32_t playout);

// Cycles from sender_now until Tp, 0 when already due
uint32_t cycles_to_playout(uint32_t sender_now, uint32_t playout);

// ---------------------------------------------------------------------------
// Egress port: one circular buffer, a shared queue and ten held queues
// ---------------------------------------------------------------------------
struct EgressFrame {
    size_t   tag      = 0;
    int      flow     = 0;
    int      length   = 64;
    bool     hold     = false;
    bool     stamp_ok = true;
    bool     barrier  = false;
    uint32_t playout  = 0;
};

struct EgressCounters {
    long held_frames     = 0;
    long held_late       = 0;
    long hold_queue_full = 0;
    long full_discards   = 0;
    int  high_water      = 0;
};

class EgressPort {
public:
    // Time seen by the port: the card's core cycle, and sender_now as a
    // function of it
    explicit EgressPort(std::function<uint32_t(uint64_t)> sender_now);

    // Byte times beyond L + 20 that a shared frame must leave before the
    // next held head falls due, 12 in the format; negative for no guard
    void set_shared_guard(int bytes) { shared_guard_ = bytes; }

    // Byte times after which a passed-over shared head starts whenever no
    // held head is due, 1,542 in the format; negative for no limit
    void set_deferral_limit(int bytes) { deferral_limit_ = bytes; }

    // Header word at time: false when the frame does not fit and is dropped
    bool start_frame(uint64_t time, const EgressFrame& frame);

    // Last word of the frame started last, written at time. A held frame's
    // due time is fixed here in the port's own time.
    void commit(uint64_t time);

    // Every decision of the MAC before time
    void advance(uint64_t time);

    // Frames sent, in order: tag, first byte time, last byte time, held
    struct Sent {
        size_t   tag     = 0;
        uint64_t start   = 0;
        uint64_t end     = 0;
        bool     held    = false;
        bool     late    = false;
    };
    std::function<void(const Sent&)> on_sent;

    const EgressCounters& counters() const { return counters_; }
    int used_words() const { return used_; }

private:
    struct Stored {
        EgressFrame frame;
        uint64_t    order     = 0;
        int         words     = 0;
        int         queue     = 0;
        bool        at_once   = false;
        bool        late      = false;
        uint64_t    due       = 0;
        uint64_t    committed = 0;
        uint64_t    sent      = ~uint64_t(0);
        uint64_t    passed    = ~uint64_t(0);
    };

    bool     blocked(const Stored& frame) const;
    uint64_t due_time(const Stored& frame, uint64_t now) const;
    bool     try_start(uint64_t now, uint64_t* retry);
    void     send(uint64_t now, int queue);
    Stored&  at(uint64_t order) { return stored_[size_t(order - first_order_)]; }
    const Stored& at(uint64_t order) const { return stored_[size_t(order - first_order_)]; }

    std::function<uint32_t(uint64_t)> sender_now_;
    std::deque<Stored>   stored_;
    uint64_t            first_order_ = 0;
    int                 used_ = 0;
    std::deque<uint64_t> queues_[kHeldQueues + 1];
    int                 bound_[kHeldQueues + 1];
    bool                writing_ = false;
    uint64_t            mac_free_ = 0;
    uint64_t            next_try_ = ~uint64_t(0);
    int                 shared_guard_ = 12;
    int                 deferral_limit_ = kDeferralLimit;
    EgressCounters      counters_;
};

}  // namespace mapper

#endif
