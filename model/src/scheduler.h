// ===========================================================================
// scheduler.h : calendars, port buckets and two-level arbiter
// ===========================================================================
#ifndef MAPPER_MODEL_SCHEDULER_H
#define MAPPER_MODEL_SCHEDULER_H

#include <cstddef>
#include <cstdint>
#include <deque>
#include <map>
#include <utility>
#include <vector>

#include "flow_state.h"

namespace mapper {

class Scheduler {
public:
    static constexpr int kMaxOutstanding = 1000;
    static constexpr int kGrantWords     = 384;
    static constexpr int kReleaseLatency = 76;
    static constexpr int kCreditLimit    = 3 * kPortBucketBytes;

    Scheduler();

    // Grants not yet started on the line, limited by words in the format
    void set_grant_limit(int limit) { grant_limit_ = limit; }

    // Bucket depths in bytes, one and two maximum frames in the format
    void set_depths(int guaranteed, int cap);

    // Level of the last grant, 1 or 2
    int granted_level() const { return granted_level_; }
    int  grant_limit() const { return grant_limit_; }

    // Encapsulated words granted and not started, 0 for no limit
    void set_word_limit(int words) { word_limit_ = words; }

    // Cycles from a granule boundary to the first head it releases
    void set_release_latency(int cycles) { release_latency_ = cycles; }

    // Guaranteed credit kept above the depth, up to limit bytes, while the
    // port has a head in its deadline calendar; 0 keeps it at the depth
    void set_credit_limit(int limit) { credit_limit_ = limit; }

    void set_port_rate(uint64_t now, int port, int step);
    void update_head(uint64_t now, const HeadTiming& head);

    // Opens release granules and moves released heads into the deadline
    // calendars, one per cycle
    void advance(uint64_t now);

    // One grant by the two-level rule, or -1
    int  arbitrate(uint64_t now);
    void frame_started(int length);

    int  outstanding() const { return outstanding_; }
    bool has_released() const;
    bool has_waiting() const { return !eligibility_.empty() || !releasing_.empty(); }
    uint64_t next_release_time() const;

    int64_t guaranteed_level(int port, uint64_t now);
    int64_t cap_level(int port, uint64_t now);

    // Absolute time of the last granted head
    uint64_t granted_deadline() const { return granted_deadline_; }
    uint64_t granted_release() const { return granted_release_; }
    uint64_t granted_tag() const { return granted_tag_; }

private:
    struct Entry {
        int      flow     = 0;
        int      port     = 0;
        int      length   = 0;
        uint64_t release  = 0;
        uint64_t deadline = 0;
        uint64_t tag      = 0;
    };
    using Key = std::pair<uint64_t, uint64_t>;

    // Calendar -1 is none, 0 eligibility, 1 to 4 the deadline calendar of
    // port 0 to 3, and 5 the release pipeline
    static constexpr int kReleasing = kPorts + 1;
    struct Location {
        int calendar = -1;
        Key key;
    };

    struct Releasing {
        Entry    entry;
        uint64_t due = 0;
        bool     live = true;
    };

    struct Bucket {
        int64_t  level = 0;
        int64_t  depth = int64_t(kPortBucketBytes) << kPortBucketShift;
        uint64_t fill  = 0;
        uint64_t time  = 0;
    };

    void remove_flow(uint64_t now, int flow);
    void enter_deadline(uint64_t now, const Entry& entry);
    void bring_up(Bucket& bucket, uint64_t now);
    void bring_up_to(Bucket& bucket, uint64_t now, int64_t depth);
    void bring_up_guaranteed(int port, uint64_t now);

    std::map<Key, Entry>              eligibility_;
    std::deque<Releasing>             releasing_;
    uint64_t                          release_first_ = 0;
    std::vector<std::map<Key, Entry>> deadlines_;
    std::vector<Location>             where_;
    std::vector<Bucket>               guaranteed_;
    std::vector<Bucket>               cap_;
    uint64_t order_       = 0;
    int      outstanding_ = 0;
    int      grant_limit_ = kMaxOutstanding;
    int      word_limit_  = kGrantWords;
    int      outstanding_words_ = 0;
    int      release_latency_   = kReleaseLatency;
    int      credit_limit_      = kCreditLimit;

    uint64_t granted_deadline_ = 0;
    uint64_t granted_release_  = 0;
    uint64_t granted_tag_      = 0;
    int      granted_level_    = 0;
};

}  // namespace mapper

#endif
