// ===========================================================================
// scheduler_runs.cpp : lateness and window figures of the scheduler
// ===========================================================================
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "measure.h"
#include "scenarios.h"

using namespace mapper;

namespace {

constexpr int64_t kLatenessLimit = 6250;
constexpr int64_t kWindowLimit   = kMaxLayerOne;

// Arbiter settings: as the format states, with a cap bucket of two maximum
// frames, and with that cap and grants limited to 384 words not started
enum Rule { format_rule, deep_cap, deep_cap_words };
const char* const rule_names[] = {"format", "cap 3084", "cap+words"};
const Rule rules[] = {format_rule, deep_cap, deep_cap_words};

int misses = 0;
int cases  = 0;

Card run(const Scenario& scenario, Rule rule)
{
    CardTiming timing = scenario.timing;
    if (rule != format_rule)
        timing.cap_depth = 2 * kMaxLayerOne;
    if (rule == deep_cap_words) {
        timing.grant_limit = 1000;
        timing.grant_word_limit = 384;
    }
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
    std::printf("%-34s %-10s %8ld %10lld %9.1f %8ld  %s\n", scenario.name.c_str(),
                rule_names[rule], lateness.frames, (long long)lateness.worst,
                double(lateness.worst) / 125.0, lateness.missing, miss ? "MISS" : "met");
}

void window_row(const WindowCase& setup, Rule rule)
{
    const Scenario scenario = window_case(setup);
    const Card card = run(scenario, rule);

    // Windows from the flow's first departure to the end of its traffic
    uint64_t first = kNever;
    for (const FrameResult& frame : card.frames())
        if (frame.input.flow == 0)
            first = std::min(first, frame.delivered);
    const uint64_t last = window_traffic_end(setup);
    const WindowError error = window_error(card.frames(), 0, setup.step, first, last);
    const Lateness lateness = line_lateness(card.frames(), last, 0, 0);
    const bool miss = error.low < -kWindowLimit || error.high > kWindowLimit;
    cases += 1;
    misses += miss && rule == format_rule ? 1 : 0;
    std::printf("%4d %6d %-8s %6d %-10s %8ld %8lld %8lld %9.1f  %s\n", setup.step,
                setup.length, setup.greedy ? "1 Gb/s" : "contract", setup.background,
                rule_names[rule], error.deliveries, (long long)error.low,
                (long long)error.high, double(lateness.worst) / 125.0, miss ? "MISS" : "met");
}

}  // namespace

int main(int argc, char** argv)
{
    const bool quick = argc > 1 && std::string(argv[1]) == "--quick";

    // -----------------------------------------------------------------------
    // Lateness against 50 us
    // -----------------------------------------------------------------------
    std::printf("%-34s %-10s %8s %10s %9s %8s\n", "case", "arbiter", "frames", "worst cyc",
                "worst us", "missing");
    const std::vector<Scenario> scenarios = {
        finding_six(true), finding_six(false), finding_six(true, 64),
        three_ports_booked(), all_ports_burst(),
    };
    for (const Scenario& scenario : scenarios)
        for (Rule rule : rules)
            lateness_row(scenario, rule);

    // -----------------------------------------------------------------------
    // Delivered-rate window error, 100 ms windows
    // -----------------------------------------------------------------------
    std::printf("\n%4s %6s %-8s %6s %-10s %8s %8s %8s %9s\n", "k", "L", "source", "other",
                "arbiter", "frames", "low B", "high B", "late us");
    for (int step : {2, 10, 100, 250, 500}) {
        for (int length : {1522, 700, 64}) {
            if (length != 1522 && step != kMaxStep)
                continue;
            for (bool greedy : {false, true}) {
                if (greedy && step == kMaxStep)
                    continue;
                for (int background : {1522, 64}) {
                    WindowCase setup;
                    setup.step = step;
                    setup.length = length;
                    setup.greedy = greedy;
                    setup.background = background;
                    if (quick)
                        setup.run_cycles = 16000000;
                    for (Rule rule : rules)
                        window_row(setup, rule);
                }
            }
        }
    }

    std::printf("\n%d cases, %d misses with the arbiter as the format states\n", cases, misses);
    return misses == 0 ? 0 : 1;
}
