// ===========================================================================
// card.h : add path, line loopback and drop output timing
// ===========================================================================
#ifndef MAPPER_MODEL_CARD_H
#define MAPPER_MODEL_CARD_H

#include <cstddef>
#include <cstdint>
#include <functional>
#include <vector>

#include "demapper.h"
#include "egress.h"
#include "encapsulator.h"
#include "flow_state.h"
#include "line_format.h"
#include "scheduler.h"

namespace mapper {

struct CardTiming {
    int  commit_latency        = 40;
    int  write_cycles_per_word = 1;
    int  read_latency          = 40;
    int  read_cycles_per_word  = 2;
    int  frame_fifo_words      = 512;
    int  line_delay            = 64;
    int  hold_delay            = kHoldDelay;
    uint32_t receive_origin    = 0;
    int  shared_guard          = 12;
    int  deferral_limit        = kDeferralLimit;
    int  grant_limit           = Scheduler::kMaxOutstanding;
    int  grant_word_limit      = Scheduler::kGrantWords;
    int  guaranteed_depth      = kPortBucketBytes;
    int  cap_depth             = 2 * kPortBucketBytes;
    int  credit_limit          = Scheduler::kCreditLimit;
    int  release_latency       = Scheduler::kReleaseLatency;
    bool build_line            = false;
};

struct FrameInput {
    uint64_t time    = 0;
    int      flow    = 0;
    int      length  = 64;
    bool     errored = false;
    uint32_t seed    = 0;
    bool     content = false;
};

enum class HostKind { configure, rate, clear, route, stop, burst, level };

struct HostInput {
    uint64_t   time   = 0;
    HostKind   kind   = HostKind::configure;
    int        flow   = 0;
    FlowConfig config;
    uint64_t   value  = 0;
    bool       enable = false;
    bool       hold   = false;
};

constexpr uint64_t kNever = ~uint64_t(0);

struct FrameResult {
    FrameInput input;
    Cause      cause      = Cause::disabled;
    int        port       = 0;
    uint64_t   commit     = kNever;
    uint64_t   eligible   = kNever;
    uint64_t   release    = kNever;
    uint64_t   deadline   = kNever;
    uint64_t   grant      = kNever;
    uint64_t   ready      = kNever;
    uint64_t   line_start = kNever;
    uint64_t   line_end   = kNever;
    uint64_t   delivered  = kNever;
    int        sequence   = -1;
    int        stamp      = 0;
    bool       egress_drop = false;
    bool       route_drop  = false;
    bool       held        = false;
    bool       held_late   = false;
    bool       barrier     = false;
};

class Card {
public:
    explicit Card(const CardTiming& timing = CardTiming());

    void add_frame(const FrameInput& frame);
    void add_host(const HostInput& host);

    // Simulates up to and including cycle end
    void run(uint64_t end);

    const std::vector<FrameResult>& frames() const { return frames_; }
    const std::vector<DropFrame>& drop_output() const { return drop_output_; }
    const std::vector<std::pair<HostInput, Refusal>>& host_results() const { return host_results_; }
    const FlowTable& flow_table() const { return flow_table_; }
    const EgressCounters& egress_counters(int port) const { return egress_[size_t(port)].counters(); }

    // Every line word in order, when build_line is set
    std::function<void(uint64_t time, uint32_t word)> line_observer;

    long     line_frames    = 0;
    uint64_t first_deframed = kNever;
    long     idle_words     = 0;
    long     idle_waiting   = 0;
    long     idle_blocked   = 0;
    long     stamp_range_errors = 0;

private:
    struct Granted {
        size_t   frame = 0;
        int      words = 0;
        int      loaded = 0;
        uint64_t start = 0;
    };

    void host_operation(uint64_t now, const HostInput& host);
    void admission(uint64_t now, size_t index);
    void send_head(uint64_t now, const HeadTiming& head);
    void grant(uint64_t now, int flow);
    void load_frames(uint64_t now);
    void payload_word(uint64_t now);
    void line_frame_end(uint64_t now);
    void arrive_far_end(uint64_t now, size_t index);
    uint64_t next_event(uint64_t now) const;

    CardTiming   timing_;
    FlowTable    flow_table_;
    Scheduler    scheduler_;
    Encapsulator encapsulator_;
    LineFramer   framer_;
    LineDeframer deframer_;
    Demapper     demapper_;

    std::vector<FrameInput>  inputs_;
    std::vector<HostInput>   hosts_;
    std::vector<FrameResult> frames_;
    std::vector<DropFrame>   drop_output_;
    std::vector<std::pair<HostInput, Refusal>> host_results_;
    uint64_t current_  = 0;
    size_t next_input_ = 0;
    size_t next_host_  = 0;
    bool   sorted_     = false;

    // Write stream and commits, in admission order
    uint64_t write_free_ = 0;
    std::vector<std::pair<uint64_t, size_t>> commits_;
    size_t next_commit_ = 0;

    // Frame FIFO and encapsulator
    std::vector<Granted>  reading_;
    size_t   next_read_ = 0;
    uint64_t read_free_ = 0;
    int      fifo_words_ = 0;
    std::vector<size_t> ready_;
    size_t   next_ready_ = 0;
    bool     sending_ = false;
    size_t   sending_frame_ = 0;
    std::vector<uint64_t> sending_words_;
    size_t   sending_index_ = 0;
    std::vector<uint64_t> pending_tag_;

    // Line frame under construction
    uint64_t line_payload_[kPayloadWords];
    bool     line_boundary_[kPayloadWords];
    int      line_index_ = 0;

    // Far-end flow-to-port table and egress ports
    struct Route {
        bool enable = false;
        int  port   = 0;
        bool hold   = false;
    };
    std::vector<Route>      routes_ = std::vector<Route>(kFlows);
    std::vector<bool>       previous_clear_ = std::vector<bool>(kFlows, true);
    std::vector<EgressPort> egress_;
};

}  // namespace mapper

#endif
