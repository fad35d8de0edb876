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

// Held flows under the format's selection rule, and under the rule before
// the deferral limit, with which a shared frame waits for as long as held
// frames fall due closer together than its length
enum Hold { unheld, held, held_no_limit };
const char* const hold_names[] = {"-", "held", "no limit"};

void window_row(const WindowCase& setup, Hold hold)
{
    Scenario scenario = window_case(setup);
    if (hold == held_no_limit)
        scenario.timing.deferral_limit = -1;
    const Card card = run(scenario, format_rule);

    // Windows from the flow's first departure to the end of its traffic,
    // and the spread of its departures against its deadlines
    uint64_t first = kNever;
    int64_t earliest = INT64_MAX;
    int64_t latest = INT64_MIN;
    for (const FrameResult& frame : card.frames()) {
        if (frame.input.flow != 0 || frame.delivered == kNever)
            continue;
        first = std::min(first, frame.delivered);
        const int64_t offset = int64_t(frame.delivered) - int64_t(frame.deadline);
        earliest = std::min(earliest, offset);
        latest = std::max(latest, offset);
    }
    const uint64_t last = window_traffic_end(setup);
    const WindowError error = window_error(card.frames(), 0, setup.step, first, last);
    const Lateness lateness = line_lateness(card.frames(), last, 0, 0);
    long dropped = 0;
    for (const FrameResult& frame : card.frames())
        dropped += frame.egress_drop ? 1 : 0;
    const bool miss = error.low < -kWindowLimit || error.high > kWindowLimit || dropped > 0;
    cases += 1;
    misses += miss && hold != held_no_limit ? 1 : 0;
    std::printf("%4d %6d %-8s %6d %-9s %7ld %8ld %8lld %8lld %9.1f %9.1f  %s\n", setup.step,
                setup.length, setup.greedy ? "1 Gb/s" : "contract", setup.background,
                hold_names[hold], dropped, error.deliveries, (long long)error.low,
                (long long)error.high, double(lateness.worst) / 125.0,
                double(latest - earliest) / 125.0, miss ? "MISS" : "met");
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

// One held flow of maximum frames beside an unheld flow on one far port,
// 6 ms from cold. A case passes when nothing is dropped and every held frame
// leaves within one shared frame (1,542 byte times) of its playout time.
int held_cases()
{
    struct HeldCase {
        const char* name;
        int         held_step;
        int         shared_step;
        bool        greedy;
    };
    const HeldCase held_cases[] = {
        {"held_k250_beside_k10", 250, 10, false},
        {"held_k250_beside_k250_full_port", 250, 250, true},
        {"held_k100_beside_k400_full_port", 100, 400, true},
        {"held_k50_beside_k450_full_port", 50, 450, true},
    };
    const int64_t offset = kHoldDelay + CardTiming().line_delay + 8 + 1522 - 1;
    const uint64_t end = 750000;
    int failed = 0;
    for (const HeldCase& setup : held_cases) {
        ScenarioBuilder builder(setup.name);
        builder.flow(0, 0, setup.held_step, -1, true, 1024);
        builder.hold(0, true);
        builder.contract_source(0, setup.held_step, 1522, 1, end);
        builder.flow(1, 0, setup.shared_step, -1, true, 2048);
        if (setup.greedy)
            builder.line_rate_source(1, 1522, 1, end);
        else
            builder.contract_source(1, setup.shared_step, 1522, 1, end);
        const Scenario scenario = builder.build(end + 100000);
        Card card(scenario.timing);
        scenario.load(card);
        card.run(scenario.end);

        long dropped = 0;
        long shared = 0;
        int64_t low = INT64_MAX;
        int64_t high = INT64_MIN;
        for (const FrameResult& frame : card.frames()) {
            dropped += frame.egress_drop ? 1 : 0;
            if (frame.delivered == kNever)
                continue;
            if (frame.input.flow == 1) {
                shared += 1;
                continue;
            }
            const int64_t late = int64_t(frame.delivered) - int64_t(frame.deadline);
            low = std::min(low, late);
            high = std::max(high, late);
        }
        const bool pass = dropped == 0 && low >= offset - 3 && high <= offset + kDeferralLimit;
        failed += pass ? 0 : 1;
        std::printf("%s %s: %ld dropped, %ld shared frames sent, held frames %lld to %lld "
                    "cycles after their playout times\n",
                    pass ? "PASS" : "FAIL", setup.name, dropped, shared,
                    (long long)(low - offset), (long long)(high - offset));
    }
    return failed == 0 ? 0 : 1;
}

int main(int argc, char** argv)
{
    if (argc > 1 && std::string(argv[1]) == "--stress")
        return stress();
    if (argc > 1 && std::string(argv[1]) == "--held")
        return held_cases();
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
    std::printf("\n%4s %6s %-8s %6s %-9s %7s %8s %8s %8s %9s %9s\n", "k", "L", "source", "other",
                "hold", "dropped", "frames", "low B", "high B", "late us", "spread us");
    for (int step : {2, 10, 100, 250, 500}) {
        for (int length : {1522, 700, 64}) {
            if (length != 1522 && step != kMaxStep)
                continue;
            for (bool greedy : {false, true}) {
                if (greedy && step == kMaxStep)
                    continue;
                for (int background : {1522, 64}) {
                    for (Hold hold : {unheld, held, held_no_limit}) {
                        WindowCase setup;
                        setup.step = step;
                        setup.length = length;
                        setup.greedy = greedy;
                        setup.background = background;
                        setup.hold = hold != unheld;
                        if (quick)
                            setup.run_cycles = 16000000;
                        window_row(setup, hold);
                    }
                }
            }
        }
    }

    std::printf("\n%d cases, %d misses with the arbiter as the format states\n", cases, misses);
    return misses == 0 ? 0 : 1;
}
