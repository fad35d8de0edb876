// ===========================================================================
// measure.h : lateness and delivered-rate window error
// ===========================================================================
#ifndef MAPPER_MODEL_MEASURE_H
#define MAPPER_MODEL_MEASURE_H

#include <cstddef>
#include <cstdint>
#include <vector>

#include "card.h"

namespace mapper {

struct Lateness {
    long    frames = 0;
    int64_t worst  = 0;
    int64_t best   = 0;
    int     worst_flow = -1;
    long    missing = 0;
};

// Line lateness (last payload word taken minus D) of every accepted frame.
// A frame whose deadline lies before end and that is not yet on the line
// counts as missing.
Lateness line_lateness(const std::vector<FrameResult>& frames, uint64_t end,
                       int flow_first = 0, int flow_last = kFlows - 1);

struct WindowError {
    long    windows_from = 0;
    int64_t low  = 0;
    int64_t high = 0;
    long    deliveries = 0;
};

// Layer 1 bytes (L + 20) of the flow's frames counted whole when their last
// byte leaves the far-end egress MAC, over every window [t, t + length) with
// first <= t and t + length <= last, less the contract k x 25,000 bytes per
// 100 ms scaled to the window length.
WindowError window_error(const std::vector<FrameResult>& frames, int flow, int step,
                         uint64_t first, uint64_t last, uint64_t length = kWindowCycles);

}  // namespace mapper

#endif
