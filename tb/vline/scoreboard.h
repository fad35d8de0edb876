// ===========================================================================
// scoreboard.h : egress port monitor and delivery checks
// ===========================================================================
#ifndef VLINE_SCOREBOARD_H
#define VLINE_SCOREBOARD_H

#include <cstdint>
#include <string>
#include <vector>

#include "bench.h"
#include "demapper.h"
#include "traffic.h"

namespace vline {

struct Route {
    bool enable = false;
    int  port   = 0;
};

struct Delivered {
    int                   port    = 0;
    int                   length  = 0;
    bool                  errored = false;
    std::vector<uint64_t> words;
    int64_t               first_time = 0;
    int64_t               last_time  = 0;
    int64_t               serial  = -1;
    bool                  matches = false;

    // Sideband of eg_first and the core cycle it was seen in
    int                   flow     = 0;
    bool                  hold     = false;
    bool                  barrier  = false;
    bool                  stamp_ok = false;
    uint32_t              playout  = 0;
    uint64_t              cycle    = 0;
};

struct Abort {
    int     port;
    int64_t time;
    bool    open;   // a frame was being written
};

struct Window {
    int64_t from;
    int64_t to;
};

class Egress {
public:
    Egress(Bench& bench, FrameFactory& factory);

    void tick();

    std::vector<Route>       routes;
    std::vector<Delivered>   delivered;
    std::vector<Abort>       aborts;
    std::vector<std::string> protocol;
    size_t                   eg_words = 0;

    // Time of the first eg_first after a given time, or -1
    int64_t first_start_after(int64_t time) const;
    bool    writing(int port) const { return open_[port]; }
    int     open_length(int port) const { return length_[port]; }

private:
    Bench&        bench_;
    FrameFactory& factory_;
    bool          open_[4] = {false, false, false, false};
    int           length_[4] = {0, 0, 0, 0};
    bool          errored_[4] = {false, false, false, false};
    Delivered     sideband_[4];
    int64_t       start_time_[4] = {0, 0, 0, 0};
    std::vector<uint64_t> words_[4];
    std::vector<int64_t>  starts_;
};

// Frames with serials in [first, last] against the sent ones. A frame on the
// line during a window, widened by margin, may be lost or corrupt. Frames
// whose last word left the line less than margin before now are not due.
struct DeliveryCheck {
    size_t              delivered_from = 0;
    uint32_t            first = 0;
    uint32_t            last  = 0;
    std::vector<Window> windows;
    int64_t             margin = 2 * kUs;
    int                 lost = 0;
    int                 checked = 0;
};

void check_delivery(Case& check, const Bench& bench, const Egress& egress, FrameFactory& factory,
                    const LineSource* source, DeliveryCheck& rules);

// Deliveries from index begin against the model demapper's frames
void compare_with_model(Case& check, const Egress& egress, size_t begin,
                        const std::vector<mapper::DropFrame>& model);

}  // namespace vline

#endif
