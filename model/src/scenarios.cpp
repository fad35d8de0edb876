// ===========================================================================
// scenarios.cpp : constructed worst cases for the scheduler
// ===========================================================================
#include "scenarios.h"

#include <algorithm>

namespace mapper {

void Scenario::load(Card& card) const
{
    for (const HostInput& host : hosts)
        card.add_host(host);
    for (const FrameInput& frame : frames)
        card.add_frame(frame);
}

void ScenarioBuilder::flow(int flow, int port, int step, int window, bool full, int size)
{
    HostInput host;
    host.time = 1;
    host.kind = HostKind::configure;
    host.flow = flow;
    host.config.enable = true;
    host.config.port = port;
    host.config.step = step;
    host.config.burst = minimum_burst(step);
    host.config.window = window < 0 ? recommended_window(step) : window;
    host.config.size = size;
    scenario_.hosts.push_back(host);
    if (!full) {
        host.kind = HostKind::level;
        host.value = 0;
        scenario_.hosts.push_back(host);
    }
}

void ScenarioBuilder::rate(uint64_t time, int flow, int step)
{
    HostInput host;
    host.time = time;
    host.kind = HostKind::rate;
    host.flow = flow;
    host.value = uint64_t(step);
    scenario_.hosts.push_back(host);
}

uint64_t ScenarioBuilder::frame(uint64_t time, int flow, int length)
{
    time |= 1;
    while (used_.count(time))
        time += 2;
    used_.insert(time);

    FrameInput input;
    input.time = time;
    input.flow = flow;
    input.length = length;
    input.seed = uint32_t(scenario_.frames.size() + 1);
    scenario_.frames.push_back(input);
    return time;
}

void ScenarioBuilder::contract_source(int flow, int step, int length, uint64_t start, uint64_t end)
{
    // Exact spacing kept in 1/k cycles, so the mean rate is nominal.
    const uint64_t spacing = uint64_t(length + kLayerOneExtra) * 500;
    for (uint64_t scaled = start * uint64_t(step); scaled / uint64_t(step) < end; scaled += spacing)
        frame(scaled / uint64_t(step), flow, length);
}

void ScenarioBuilder::line_rate_source(int flow, int length, uint64_t start, uint64_t end)
{
    for (uint64_t time = start; time < end; time += uint64_t(length + kLayerOneExtra))
        frame(time, flow, length);
}

void ScenarioBuilder::hold(int flow, bool hold)
{
    for (HostInput& host : scenario_.hosts)
        if (host.flow == flow && host.kind == HostKind::configure)
            host.hold = hold;
}

Scenario ScenarioBuilder::build(uint64_t end)
{
    scenario_.end = end;
    return scenario_;
}

// ---------------------------------------------------------------------------
// Constructed cases
// ---------------------------------------------------------------------------
Scenario finding_six(bool port_two_first, int fast_length, int periods)
{
    std::string name = port_two_first ? "finding 6, port 2 first" : "finding 6, port 0 first";
    if (fast_length != 1522)
        name += ", k = 500 at " + std::to_string(fast_length);
    ScenarioBuilder builder(name);
    const uint64_t slow = uint64_t(1542) * 500;
    const uint64_t end = uint64_t(periods) * slow + 200000;

    // Commits follow admissions after a fixed latency, whatever the write
    // load, so that every first head is in the calendars within 1,482 cycles.
    builder.timing().write_cycles_per_word = 0;

    for (int flow = 0; flow < 500; ++flow)
        builder.flow(flow, 0, 1);
    for (int flow = 500; flow < 740; ++flow)
        builder.flow(flow, 2, 1);
    builder.flow(740, 1, 500, -1, true, 1024);

    // First frames of the slow flows in consecutive admission cycles
    for (int pass = 0; pass < 2; ++pass) {
        const bool port_two = (pass == 0) == port_two_first;
        const int first = port_two ? 500 : 0;
        const int last = port_two ? 740 : 500;
        const int length = port_two ? 1482 : 1522;
        for (int flow = first; flow < last; ++flow)
            builder.contract_source(flow, 1, length, 1, uint64_t(periods) * slow);
    }
    builder.contract_source(740, 500, fast_length, 1, end);
    builder.watch(740);
    return builder.build(end);
}

Scenario three_ports_booked(int periods)
{
    ScenarioBuilder builder("three ports booked");
    builder.timing().write_cycles_per_word = 0;
    const uint64_t slow = uint64_t(1542) * 500;
    const uint64_t end = uint64_t(periods) * slow + 200000;

    for (int flow = 0; flow < 500; ++flow)
        builder.flow(flow, 0, 1);
    for (int flow = 500; flow < 750; ++flow)
        builder.flow(flow, 1, 2);
    for (int flow = 750; flow < 990; ++flow)
        builder.flow(flow, 2, 1);

    for (int flow = 0; flow < 990; ++flow) {
        const int step = flow >= 500 && flow < 750 ? 2 : 1;
        builder.contract_source(flow, step, 1522, 1, uint64_t(periods) * slow);
    }
    return builder.build(end);
}

Scenario all_ports_burst(int periods)
{
    // Port p carries flows of k = 2, 10, 100 and 388 in turn, to 1,240 in all.
    ScenarioBuilder builder("all ports burst");
    builder.timing().write_cycles_per_word = 0;
    const int steps[] = {2, 10, 100, 388};
    const uint64_t slow = uint64_t(1542) * 500 / 2;
    const uint64_t end = uint64_t(periods) * slow + 200000;

    int flow = 0;
    for (int port = 0; port < kPorts; ++port) {
        int booked = 0;
        for (int index = 0; booked < 310; ++index) {
            const int step = std::min(steps[index % 4], 310 - booked);
            builder.flow(flow, port, step, -1, true, 64);
            const int length = index % 2 ? 1522 : 64 + (index * 37) % 1400;
            // Two frames at once empty the full bucket, then the contract.
            builder.frame(1, flow, length);
            builder.contract_source(flow, step, length, 1, end - 200000);
            booked += step;
            flow += 1;
        }
    }
    return builder.build(end);
}

Scenario credit_mixed_lengths(int periods)
{
    ScenarioBuilder builder("credit, k = 1 at 1,522 and 64 bytes");
    builder.timing().write_cycles_per_word = 0;
    const uint64_t slow = uint64_t(1542) * 500;
    const uint64_t end = uint64_t(periods) * slow + 200000;

    builder.flow(0, 0, 1);
    builder.flow(1, 0, 1);
    builder.contract_source(0, 1, 1522, 1, end - 200000);
    builder.contract_source(1, 1, 64, 1, end - 200000);
    builder.watch(1);

    const int others[][2] = {{1, 500}, {2, 500}, {3, 238}};
    int flow = 2;
    for (const auto& other : others) {
        builder.flow(flow, other[0], other[1], -1, true, 2048);
        builder.line_rate_source(flow, 1522, 1, end - 200000);
        flow += 1;
    }
    return builder.build(end);
}

Scenario credit_fast_beside_slow(int periods)
{
    ScenarioBuilder builder("credit, k = 400 beside 100 at k = 1");
    builder.timing().write_cycles_per_word = 0;
    const uint64_t slow = uint64_t(1542) * 500;
    const uint64_t end = uint64_t(periods) * slow + 200000;

    builder.flow(0, 0, 400, -1, true, 2048);
    builder.line_rate_source(0, 1522, 1, end - 200000);
    builder.watch(0);
    for (int flow = 1; flow <= 100; ++flow) {
        builder.flow(flow, 0, 1);
        builder.contract_source(flow, 1, 1522, 1, end - 200000);
    }

    builder.flow(101, 1, 500, -1, true, 2048);
    builder.line_rate_source(101, 1522, 1, end - 200000);
    builder.flow(102, 2, 240, -1, true, 2048);
    builder.line_rate_source(102, 1522, 1, end - 200000);
    return builder.build(end);
}

Scenario booked_port_variant(int slow_step, int slow_length, int fast_length, int third_length,
                             int read_cycles)
{
    ScenarioBuilder builder("variant " + std::to_string(slow_step) + "/" +
                            std::to_string(slow_length) + " " + std::to_string(fast_length) +
                            " " + std::to_string(third_length) + " read " +
                            std::to_string(read_cycles));
    builder.timing().write_cycles_per_word = 0;
    builder.timing().read_cycles_per_word = read_cycles;
    const uint64_t slow = uint64_t(1542) * 500;
    const uint64_t end = 3 * slow + 200000;

    int flow = 0;
    for (int index = 0; index < 500 / slow_step; ++index, ++flow) {
        builder.flow(flow, 0, slow_step);
        builder.contract_source(flow, slow_step, slow_length, 1, 3 * slow);
    }
    for (int index = 0; index < 240; ++index, ++flow) {
        builder.flow(flow, 2, 1);
        builder.contract_source(flow, 1, third_length, 1, 3 * slow);
    }
    builder.flow(flow, 1, 500, -1, true, 1024);
    builder.contract_source(flow, 500, fast_length, 1, end);
    return builder.build(end);
}

uint64_t window_traffic_end(const WindowCase& setup)
{
    const uint64_t frame_time = uint64_t(setup.length + kLayerOneExtra) * 500 / uint64_t(setup.step);
    return setup.run_cycles - 2 * frame_time - 125000;
}

Scenario window_case(const WindowCase& setup)
{
    ScenarioBuilder builder("window k=" + std::to_string(setup.step));
    const uint64_t end = window_traffic_end(setup);

    builder.flow(0, 0, setup.step, setup.window, true, 1024);
    builder.hold(0, setup.hold);
    if (setup.greedy)
        builder.line_rate_source(0, setup.length, 1, end);
    else
        builder.contract_source(0, setup.step, setup.length, 1, end);

    struct Background {
        int flow;
        int port;
        int step;
        int length;
    };
    const Background others[] = {
        {1, 0, kMaxStep - setup.step, 1522},
        {2, 1, kMaxStep, setup.background},
        {3, 2, 240, 1522},
    };
    for (const Background& other : others) {
        if (other.step <= 0)
            continue;
        builder.flow(other.flow, other.port, other.step, -1, true, 2048);
        for (uint64_t start = setup.on_cycles; start < end; start += 2 * setup.on_cycles)
            builder.line_rate_source(other.flow, other.length, start,
                                     std::min(end, start + setup.on_cycles));
    }
    return builder.build(setup.run_cycles);
}

}  // namespace mapper
