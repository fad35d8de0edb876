// ===========================================================================
// scenarios.h : constructed worst cases for the scheduler
// ===========================================================================
#ifndef MAPPER_MODEL_SCENARIOS_H
#define MAPPER_MODEL_SCENARIOS_H

#include <cstdint>
#include <set>
#include <string>
#include <vector>

#include "card.h"

namespace mapper {

struct Scenario {
    std::string             name;
    CardTiming              timing;
    std::vector<HostInput>  hosts;
    std::vector<FrameInput> frames;
    uint64_t                end = 0;
    int                     watch = -1;

    void load(Card& card) const;
};

class ScenarioBuilder {
public:
    explicit ScenarioBuilder(const std::string& name) { scenario_.name = name; }

    // Flow enabled at cycle 1 with the smallest burst and a full bucket.
    // A window of -1 takes the recommended one.
    void flow(int flow, int port, int step, int window = -1, bool full = true, int size = 15);
    CardTiming& timing() { return scenario_.timing; }
    void rate(uint64_t time, int flow, int step);

    // One admission in the first free odd cycle at or after time
    uint64_t frame(uint64_t time, int flow, int length);

    // Frames spaced at the nominal contract, (L + 20) x 500 / k cycles
    void contract_source(int flow, int step, int length, uint64_t start, uint64_t end);

    // Frames back to back at 1 Gb/s, (L + 20) cycles apart
    void line_rate_source(int flow, int length, uint64_t start, uint64_t end);

    Scenario build(uint64_t end);
    void watch(int flow) { scenario_.watch = flow; }

    // Far-end hold bit of a flow already configured
    void hold(int flow, bool hold);

private:
    Scenario           scenario_;
    std::set<uint64_t> used_;
};

// Design review finding 6: port 0 with 500 flows at k = 1 (1,522 bytes),
// port 2 with 240 flows at k = 1 (1,482 bytes), port 1 with one flow at
// k = 500, all first frames admitted together. port_two_first puts the
// earlier deadlines of port 2 first in admission order.
Scenario finding_six(bool port_two_first, int fast_length = 1522, int periods = 3);

// Ports 0 and 1 fully booked by slow flows, port 2 by 240 flows at k = 1
Scenario three_ports_booked(int periods = 2);

// Every port's flows waking together with two-frame bursts
Scenario all_ports_burst(int periods = 3);

// Credit cases on a fully booked line, the other ports' flows backlogged
// with maximum frames: port 0 with two k = 1 flows of 1,522 and 64-byte
// frames, or with a k = 400 flow beside 100 flows at k = 1 whose first
// frames arrive together.
Scenario credit_mixed_lengths(int periods = 3);
Scenario credit_fast_beside_slow(int periods = 3);

// Finding 6 with other lengths: port 0 booked to 500 by flows at slow_step,
// port 2 by 240 flows at k = 1, port 1 by one flow at k = 500, all first
// frames together, SRAM reads at read_cycles per word
Scenario booked_port_variant(int slow_step, int slow_length, int fast_length, int third_length,
                             int read_cycles);

struct WindowCase {
    int      step        = 500;
    int      length      = 1522;
    bool     greedy      = false;
    int      window      = -1;
    int      background  = 1522;
    bool     hold        = false;
    uint64_t on_cycles   = 6250000;
    uint64_t run_cycles  = 43750000;
};

// Flow 0 towards port 0 at k, fed at its contract (or at 1 Gb/s when
// greedy) up to window_traffic_end, with the rest of the line booked by
// flows that switch between idle and 1 Gb/s every on_cycles: flow 1 at
// 500 - k on port 0, flow 2 at k = 500 on port 1 with background-length
// frames, flow 3 at k = 240 on port 2. The run goes on for two frame times
// and 1 ms, so that every frame offered has left. With hold, flow 0 has the
// hold bit at the far end.
Scenario window_case(const WindowCase& setup);
uint64_t window_traffic_end(const WindowCase& setup);

}  // namespace mapper

#endif
