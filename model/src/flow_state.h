// ===========================================================================
// flow_state.h : flow records, policer and head timing
// ===========================================================================
#ifndef MAPPER_MODEL_FLOW_STATE_H
#define MAPPER_MODEL_FLOW_STATE_H

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

#include "rates.h"

namespace mapper {

enum class Cause { accepted = 0, policer = 1, buffer = 2, disabled = 3 };

// Ring space for an admission: from the model's own count, or as observed
enum class Room { counted, free, full };

const char* cause_name(Cause cause);

// Host command refusal causes, 0 when the command is applied
enum class Refusal { none = 0, busy = 1, range = 2, live = 3, overbooked = 4, not_empty = 5 };

struct FlowConfig {
    bool     enable = false;
    int      port   = 0;
    int      step   = 0;
    uint32_t burst  = 0;
    int      window = 0;
    int      base   = 0;
    int      size   = 0;
};

// Head update result, as sent to the scheduler
struct HeadTiming {
    bool     valid    = false;
    bool     remove   = false;
    int      flow     = 0;
    int      port     = 0;
    int      length   = 0;
    uint32_t release  = 0;
    uint32_t deadline = 0;
    uint32_t eligible = 0;
    uint32_t admitted = 0;
    uint64_t tag      = 0;
};

struct QueuedFrame {
    int      length = 0;
    uint32_t time   = 0;
    uint64_t tag    = 0;
};

struct FlowRecord {
    FlowConfig config;

    bool     stopped  = false;
    uint64_t level    = 0;
    uint64_t finish   = 0;
    uint32_t eligible = 0;
    int      head     = 0;
    int      pending  = 0;
    uint32_t used     = 0;

    std::deque<QueuedFrame> committed;
    std::deque<QueuedFrame> admitted;
    uint64_t next_refill = 0;
    long     discarded   = 0;
};

class FlowTable {
public:
    static constexpr uint64_t kFinishMask = (uint64_t(1) << 52) - 1;
    static constexpr int      kHeadNone    = 0;
    static constexpr int      kHeadWaiting = 2;

    FlowTable();

    static constexpr int kMaxLineSteps = 1240;

    // Host commands
    Refusal configure(uint64_t now, int flow, const FlowConfig& config, HeadTiming* head);
    Refusal write_rate(uint64_t now, int flow, int step, HeadTiming* head);
    Refusal clear_stop(uint64_t now, int flow);

    // Model only: set a burst or level directly, for unit tests
    void write_burst(uint64_t now, int flow, uint32_t burst);
    void write_level(uint64_t now, int flow, uint64_t level_bytes);

    // Data path operations
    Cause admit(uint64_t now, int flow, int length, uint64_t tag = 0, Room room = Room::counted);
    void  commit(uint64_t now, int flow, HeadTiming* head);
    bool  grant(uint64_t now, int flow, QueuedFrame* frame, HeadTiming* head);
    void  stop(uint64_t now, int flow, HeadTiming* head);

    // Refills up to and including cycle now
    void catch_up(int flow, uint64_t now);

    const FlowRecord& record(int flow) const { return flows_[flow]; }
    int port_rate(int port) const { return port_rate_[size_t(port)]; }
    int line_rate() const;
    bool live(int flow) const;
    long discarded(int flow) const { return flows_[size_t(flow)].discarded; }

    uint32_t finish_integer(int flow) const
    {
        return uint32_t(flows_[flow].finish >> kTimeFraction);
    }

private:
    void head_update(int flow, HeadTiming* head);
    bool fits(int flow, int port, int step) const;
    void retime(uint64_t now, int flow, HeadTiming* head);

    std::vector<FlowRecord> flows_;
    std::vector<int>        port_rate_ = std::vector<int>(kPorts, 0);
};

}  // namespace mapper

#endif
