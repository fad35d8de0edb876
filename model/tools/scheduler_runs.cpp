// ===========================================================================
// scheduler_runs.cpp : lateness and window figures of the scheduler
// ===========================================================================
#include <algorithm>
#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include <string>
#include <vector>

#include "measure.h"
#include "scenarios.h"

using namespace mapper;

namespace {

constexpr int64_t kLatenessLimit = 6250;
constexpr int64_t kWindowLimit   = kMaxLayerOne;

// The arbiter as the format states it, and with the guaranteed credit held
// at one frame while the port waits, the rule before the credit was kept
enum Rule { format_rule, depth_only };
const char* const rule_names[] = {"format", "depth only"};

int misses = 0;
int cases  = 0;

Card run(const Scenario& scenario, Rule rule)
{
    CardTiming timing = scenario.timing;
    if (rule == depth_only)
        timing.credit_limit = 0;
    Card card(timing);
    scenario.load(card);
    card.run(scenario.end);
    return card;
}

void lateness_row(const Scenario& scenario, Rule rule)
{
    const Card card = run(scenario, rule);
    const Lateness lateness = line_lateness(card.frames(), scenario.end - 200000);
    const bool miss = lateness.worst > kLatenessLimit || lateness.missing > 0;
    cases += 1;
    misses += miss && rule == format_rule ? 1 : 0;
    char watched[32] = "-";
    if (scenario.watch >= 0) {
        const Lateness flow = line_lateness(card.frames(), scenario.end - 200000, scenario.watch,
                                            scenario.watch);
        std::snprintf(watched, sizeof watched, "%d: %.1f", scenario.watch,
                      double(flow.worst) / 125.0);
    }
    std::printf("%-40s %-10s %8ld %10lld %9.1f %6d %8ld %-12s %s\n", scenario.name.c_str(),
                rule_names[rule], lateness.frames, (long long)lateness.worst,
                double(lateness.worst) / 125.0, lateness.worst_flow, lateness.missing,
                watched, miss ? "MISS" : "met");
}

// Without the guard, a shared frame starts whenever no held head is due,
// the alternative to the format's selection rule
void window_row(const WindowCase& setup, bool no_guard)
{
    Scenario scenario = window_case(setup);
    if (no_guard)
        scenario.timing.shared_guard = -1;
    const Card card = run(scenario, format_rule);

    // Windows from the flow's first departure to the end of its traffic
    uint64_t first = kNever;
    for (const FrameResult& frame : card.frames())
        if (frame.input.flow == 0)
            first = std::min(first, frame.delivered);
    const uint64_t last = window_traffic_end(setup);
    const WindowError error = window_error(card.frames(), 0, setup.step, first, last);
    const Lateness lateness = line_lateness(card.frames(), last, 0, 0);
    long dropped = 0;
    for (const FrameResult& frame : card.frames())
        dropped += frame.egress_drop ? 1 : 0;
    const bool miss = error.low < -kWindowLimit || error.high > kWindowLimit || dropped > 0;
    cases += 1;
    misses += miss && !no_guard ? 1 : 0;
    std::printf("%4d %6d %-8s %6d %-9s %7ld %8ld %8lld %8lld %9.1f  %s\n", setup.step,
                setup.length, setup.greedy ? "1 Gb/s" : "contract", setup.background,
                !setup.hold ? "-" : no_guard ? "no guard" : "held", dropped, error.deliveries,
                (long long)error.low, (long long)error.high, double(lateness.worst) / 125.0,
                miss ? "MISS" : "met");
}

}  // namespace

// Variants of finding 6 over frame lengths, slow rates and read speed
int stress()
{
    std::vector<Scenario> variants;
    const int lengths[] = {64, 200, 700, 1522};
    for (int slow_step : {1, 5})
        for (int slow_length : lengths)
            for (int fast_length : lengths)
                for (int third_length : lengths)
                    variants.push_back(
                        booked_port_variant(slow_step, slow_length, fast_length, third_length, 2));
    for (int read_cycles : {2, 3})
        for (int slow_step : {1, 2})
            for (int slow_length : {1522, 1300})
                for (int fast_length : lengths)
                    for (int third_length : {1400, 1482, 1500, 1521})
                        variants.push_back(booked_port_variant(slow_step, slow_length, fast_length,
                                                               third_length, read_cycles));

    int over[2] = {0, 0};
    int64_t worst[2] = {INT64_MIN, INT64_MIN};
    std::string worst_name[2];
    for (const Scenario& scenario : variants) {
        for (Rule rule : {format_rule, depth_only}) {
            const Card card = run(scenario, rule);
            const Lateness lateness = line_lateness(card.frames(), scenario.end - 200000);
            if (lateness.worst > kLatenessLimit || lateness.missing > 0)
                over[rule] += 1;
            if (lateness.worst > worst[rule]) {
                worst[rule] = lateness.worst;
                worst_name[rule] = scenario.name;
            }
        }
    }
    for (Rule rule : {format_rule, depth_only})
        std::printf("%zu variants, %-10s %3d over 50 us, worst %.1f us (%s)\n", variants.size(),
                    rule_names[rule], over[rule], double(worst[rule]) / 125.0,
                    worst_name[rule].c_str());
    return over[format_rule] == 0 ? 0 : 1;
}

int main(int argc, char** argv)
{
    if (argc > 1 && std::string(argv[1]) == "--stress")
        return stress();
    const bool quick = argc > 1 && std::string(argv[1]) == "--quick";

    // -----------------------------------------------------------------------
    // Lateness against 50 us
    // -----------------------------------------------------------------------
    std::printf("%-40s %-10s %8s %10s %9s %6s %8s %-12s\n", "case", "arbiter", "frames",
                "worst cyc", "worst us", "flow", "missing", "watched us");
    const std::vector<Scenario> scenarios = {
        finding_six(true),        finding_six(false),       finding_six(true, 64),
        finding_six(false, 64),   finding_six(true, 700),   three_ports_booked(),
        all_ports_burst(),        credit_mixed_lengths(),   credit_fast_beside_slow(),
    };
    for (const Scenario& scenario : scenarios)
        for (Rule rule : {format_rule, depth_only})
            lateness_row(scenario, rule);

    // -----------------------------------------------------------------------
    // Delivered-rate window error, 100 ms windows
    // -----------------------------------------------------------------------
    std::printf("\n%4s %6s %-8s %6s %-9s %7s %8s %8s %8s %9s\n", "k", "L", "source", "other",
                "hold", "dropped", "frames", "low B", "high B", "late us");
    for (int step : {2, 10, 100, 250, 500}) {
        for (int length : {1522, 700, 64}) {
            if (length != 1522 && step != kMaxStep)
                continue;
            for (bool greedy : {false, true}) {
                if (greedy && step == kMaxStep)
                    continue;
                for (int background : {1522, 64}) {
                    for (int hold = 0; hold < 3; ++hold) {
                        WindowCase setup;
                        setup.step = step;
                        setup.length = length;
                        setup.greedy = greedy;
                        setup.background = background;
                        setup.hold = hold > 0;
                        if (quick)
                            setup.run_cycles = 16000000;
                        window_row(setup, hold == 2);
                    }
                }
            }
        }
    }

    std::printf("\n%d cases, %d misses with the arbiter as the format states\n", cases, misses);
    return misses == 0 ? 0 : 1;
}
