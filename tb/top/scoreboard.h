// ===========================================================================
// scoreboard.h : comparison of the card against the reference model
// ===========================================================================
#ifndef TOP_SCOREBOARD_H
#define TOP_SCOREBOARD_H

#include <climits>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <vector>

#include "demapper.h"
#include "flow_state.h"
#include "pins.h"
#include "rgmii_phy.h"

namespace bench {

class Scoreboard {
public:
    explicit Scoreboard(Report& report);

    // -----------------------------------------------------------------------
    // Tables as the host wrote them
    // -----------------------------------------------------------------------
    // Each write takes effect when its SPI frame completes, at time.
    void set_untagged(uint64_t time, int port, uint16_t entry);
    void set_vlan(uint64_t time, int port, int vid, uint16_t entry);
    void set_dscp(uint64_t time, int map, int dscp, uint16_t entry);
    void set_route(int flow, bool enable, int port);

    // Flow command applied by the card in cycle issue (FLOW_TIME), with
    // the refusal cause it reported
    void flow_command(uint32_t issue, int code, int flow, const mapper::FlowConfig& config,
                      int refusal);

    // Events before hold_from wait until the flow command in flight is known.
    void hold(uint64_t from) { hold_from_ = from; }
    void release() { hold_from_ = kNoEvent; }

    // -----------------------------------------------------------------------
    // Add direction, in core cycles from the card's core time
    // -----------------------------------------------------------------------
    void ingress_start(int port, const std::vector<uint8_t>& bytes, LineError error,
                       bool receiver_in_reset, uint64_t time);
    // Frames of the port may be lost in its receive FIFO, so a frame that is
    // never admitted is no failure.
    void allow_loss(int port) { lossy_[size_t(port)] = true; }
    // Good frames received outside a reset, and admission requests, per port
    // since the last core reset
    std::vector<long> received = std::vector<long>(4, 0);
    std::vector<long> requested = std::vector<long>(4, 0);
    // Classifies every frame that has ended by time with the tables then
    void ingress_tick(uint64_t time);
    void admission_request(uint64_t cycle, int flow, int length, int port);
    void admission_done(uint64_t cycle, uint32_t time, int cause, uint32_t address,
                        uint32_t base, uint32_t last);
    void commit(uint64_t cycle, int flow);
    // granted is the low 24 bits of D of the head the scheduler offered
    void grant(uint64_t cycle, int flow, uint32_t granted);
    void head(uint64_t cycle, int flow, uint32_t release, uint32_t deadline, int length,
              bool remove);

    // First two data words written for an admitted frame, which identify it
    void frame_write(uint64_t cycle, int flow, uint64_t first, uint64_t second);

    bool write_allowed(uint32_t address, bool* descriptor, uint64_t time) const;
    void sram_error(uint32_t address, bool descriptor, int bits);

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------
    // cycle is the core cycle in which the framer has deframed the frame,
    // early the cycles by which its end on the line pins precedes that
    void line_frame(const mapper::DropFrame& frame, uint64_t time, uint64_t cycle,
                    uint64_t early = 0);
    // Header word taken by the line transmitter (pw_ready with pw_boundary)
    // in core cycle cycle
    void header_taken(uint64_t cycle, uint64_t word);
    void drop_frame(int port, const std::vector<uint8_t>& bytes, uint64_t time);
    // Frame of a far card on the line input, expected at its flow's port
    void far_frame(const mapper::DropFrame& frame, uint64_t time);

    // Per-frame lines for the long runs: lateness and egress departures
    std::FILE* record = nullptr;

    // -----------------------------------------------------------------------
    // Resets and line faults
    // -----------------------------------------------------------------------
    void core_reset(uint64_t time);
    void receiver_reset(int port, uint64_t time);
    void sram_reset(uint64_t time);
    // Every frame in the card when the SRAM domain leaves reset may have
    // waited for it, so the length of the reset is added to its bound.
    void sram_release(uint64_t length);
    long waited_for_sram = 0;
    void line_loss(uint64_t from, uint64_t until);

    // Runs every held event up to cycle, then the final checks
    void flush(uint64_t cycle, uint64_t time);
    void finish(uint64_t time);

    bool drained() const;
    long admissions = 0;
    long accepted   = 0;
    long line_frames_checked = 0;
    long drop_frames_checked = 0;
    long heads_checked = 0;
    long stamps_checked = 0;
    long heads_after_rate_writes = 0;

    // Core cycle of deframing minus the card's deadline D, which is at most
    // one line frame and the loop delay above the lateness at the line pins
    int64_t worst_lateness = INT64_MIN;
    int64_t worst_pin_lateness = INT64_MIN;
    long lost_in_faults = 0;

private:
    struct Ingress {
        std::vector<uint8_t> bytes;
        int                  flow = -1;
        int                  flow_end = -2;
        uint64_t             end = 0;
        bool                 claimed = false;
        bool                 maybe = false;
    };
    struct Request {
        int                  flow = 0;
        int                  length = 0;
        int                  port = 0;
        std::vector<uint8_t> bytes;
        bool                 known = false;
        bool                 doubtful = false;
    };
    struct Expected {
        std::vector<uint8_t> bytes;
        int                  sequence = 0;
        bool                 errored = false;
        bool                 doubtful = false;
        uint64_t             line_time = 0;
        int                  flow = 0;
        uint64_t             id = 0;
        uint64_t             admitted = 0;
        int                  port = 0;
        bool                 identified = false;
        bool                 timed = false;
        uint64_t             allowance = 0;
        uint32_t             deadline = 0;
        // D before the latest re-time, and the cycle the re-time arrived
        bool                 retimed = false;
        uint32_t             previous = 0;
        uint64_t             retimed_at = 0;
    };
    struct Reservation {
        uint32_t start = 0;
        uint32_t words = 0;
        uint32_t base = 0;
        uint32_t last = 0;
        uint64_t id = 0;
        int      flow = 0;
    };
    struct Event {
        uint64_t cycle = 0;
        int      kind = 0;
        int      flow = 0;
        int      value = 0;
        uint32_t a = 0, b = 0, c = 0, d = 0;
        mapper::FlowConfig config;
    };

    int  classify(int port, const std::vector<uint8_t>& bytes) const;
    bool classified_as(int port, const Ingress& frame, int flow) const;
    uint64_t table_written_ = 0;
    void process(const Event& event);
    void run_events(bool drain = false);
    uint64_t absolute(uint64_t cycle, uint32_t time) const;
    bool contains(const Reservation& reservation, uint32_t address, bool* descriptor) const;

    Report& report_;
    mapper::FlowTable model_;
    std::vector<uint16_t> untagged_ = std::vector<uint16_t>(4, 0);
    std::vector<std::vector<uint16_t>> vlan_ =
        std::vector<std::vector<uint16_t>>(4, std::vector<uint16_t>(4096, 0));
    std::vector<std::vector<uint16_t>> dscp_ =
        std::vector<std::vector<uint16_t>>(16, std::vector<uint16_t>(64, 0));
    std::vector<std::pair<bool, int>> routes_ = std::vector<std::pair<bool, int>>(1024, {false, 0});

    std::vector<std::deque<Ingress>> ingress_ = std::vector<std::deque<Ingress>>(4);
    std::vector<bool> lossy_ = std::vector<bool>(4, false);
    std::vector<std::deque<Ingress>> history_ = std::vector<std::deque<Ingress>>(4);
    std::deque<Request> requests_;
    std::vector<std::deque<Expected>> line_ = std::vector<std::deque<Expected>>(1024);
    std::vector<int> sequence_ = std::vector<int>(1024, 0);
    std::vector<int> sent_sequence_ = std::vector<int>(1024, -1);
    std::vector<std::deque<uint64_t>> waiting_ = std::vector<std::deque<uint64_t>>(1024);
    std::vector<bool> doubtful_flow_ = std::vector<bool>(1024, false);
    std::vector<uint64_t> stopped_at_ = std::vector<uint64_t>(1024, 0);
    std::vector<std::deque<Reservation>> reservations_ = std::vector<std::deque<Reservation>>(1024);
    // Reservations open at a core reset stay valid a little longer, because
    // a write already decided in the SRAM controller can still leave.
    std::vector<Reservation> stale_reservations_;
    uint64_t stale_until_ = 0;
    uint64_t now_ = 0;
    std::vector<std::deque<Expected>> drop_ = std::vector<std::deque<Expected>>(4);
    std::vector<mapper::HeadTiming> heads_ = std::vector<mapper::HeadTiming>(1024);
    std::vector<std::pair<uint64_t, uint64_t>> loss_windows_;

    // Egress frames seen before the framer has deframed their line frame,
    // which it does a whole line frame (8 us) at a time
    struct Early {
        std::vector<uint8_t> bytes;
        uint64_t             time = 0;
    };
    std::vector<std::deque<Early>> early_ = std::vector<std::deque<Early>>(4);
    bool match_drop(int port, const std::vector<uint8_t>& bytes, uint64_t time);

    // Headers taken and not yet seen on the line, in take order
    struct Take {
        uint64_t word = 0;
        uint64_t departure = 0;
        long     epoch = 0;
    };
    std::deque<Take> takes_;
    long     core_resets_ = 0;
    long     matched_epoch_ = -1;
    long     origin_epoch_ = -1;
    uint64_t origin_ = 0;
    void check_stamp(const mapper::DropFrame& frame, uint64_t time);
    void check_early(uint64_t time, bool final);

    // Issue cycle and k of the latest accepted rate write of each flow
    struct RateWrite {
        bool     valid = false;
        uint64_t cycle = 0;
        int      step = 0;
    };
    std::vector<RateWrite> rate_writes_ = std::vector<RateWrite>(1024);
    void check_rate_write(const Event& event);

    std::deque<Event> events_;
    uint64_t hold_from_ = kNoEvent;
    uint64_t next_id_ = 1;
    uint64_t core_reset_time_ = 0;
    bool     core_reset_seen_ = false;
    uint64_t last_cycle_ = 0;
};

}  // namespace bench

#endif
