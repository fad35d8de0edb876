// ===========================================================================
// selftest.cpp : bus model checks on good and bad activity
// ===========================================================================
#include "selftest.h"

#include <cstdio>
#include <functional>
#include <memory>
#include <string>

#include "ethernet.h"
#include "rgmii_phy.h"
#include "sram_model.h"

namespace bench {

namespace {

struct Outcome {
    std::string name;
    bool        expect_failure;
    bool        failed;
    std::string text;
};

// ---------------------------------------------------------------------------
// SRAM: one write and one read at a clean 7.5 ns clock, then one fault
// ---------------------------------------------------------------------------
Outcome sram_case(const std::string& name, int fault)
{
    Report report;
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vmapper_top>(context.get(), "selftest");
    SramModel sram(report);
    const uint32_t open_start = 0x100;
    sram.write_check = [&](uint32_t address, bool* descriptor, uint64_t) {
        *descriptor = address == open_start;
        return fault == 3 ? false : address >= open_start && address < open_start + 9;
    };
    sram.launched_in_reset = [&]() { return fault == 4; };

    const uint64_t period = 7500 * kPs;
    uint64_t time = 10 * kNs;
    auto edge = [&](uint64_t at) {
        top->sram_clk = 0;
        sram.observe(at - period / 2, *top);
        top->sram_clk = 1;
        sram.observe(at, *top);
        sram.drive(at, *top);
    };

    // Command half a period before each edge: write, idle, idle, read
    for (int cycle = 0; cycle < 6; ++cycle) {
        const uint64_t launch = time - period / 2 + (fault == 1 ? period / 2 - kNs : 0);
        top->sram_a = cycle == 0 ? open_start : cycle == 3 ? open_start : 0;
        top->sram_we_n = cycle == 0 ? 0 : 1;
        const bool data_phase = cycle == 2;
        for (int index = 0; index < 3; ++index) {
            top->sram_dq__out[index] = data_phase ? 0x12345678u + uint32_t(index) : 0;
            top->sram_dq__en[index] = data_phase ? (index == 2 ? 0xFF : 0xFFFFFFFFu) : 0;
        }
        if (fault == 5 && cycle == 5)
            top->sram_dq__en[0] = 1;
        sram.observe(launch, *top);
        edge(time);
        if (fault == 2 && cycle == 2) {
            top->sram_dq__en[0] = 0;
            sram.observe(time + 200 * kPs, *top);
        }
        // The read of cycle 3 returns the word written in cycle 0 after the
        // next edge.
        if (cycle == 4) {
            sram.drive(time + 9500 * kPs, *top);
            if (fault == 0 && top->sram_dq[0] != 0x12345678u)
                report.fail(time, "read data differs from the written word");
        }
        time += period;
    }
    sram.drive(time, *top);
    sram.observe(time, *top);
    top->final();
    return Outcome{name, fault != 0, report.failed(), report.first()};
}

// ---------------------------------------------------------------------------
// RGMII: the PHY's receive pins looped onto its transmit pins
// ---------------------------------------------------------------------------
Outcome rgmii_case(const std::string& name, bool corrupt)
{
    Report report;
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vmapper_top>(context.get(), "selftest");
    RgmiiPhy phy(1, report);
    phy.set_clock(0.0, 0.0);

    mapper::FrameContent content;
    content.length = 100;
    content.seed = 9;
    const std::vector<uint8_t> frame = mapper::build_frame(content);
    std::vector<std::vector<uint8_t>> received;
    phy.on_frame = [&](int, const std::vector<uint8_t>& bytes, uint64_t) {
        received.push_back(bytes);
    };
    phy.send(0, frame, LineError::none);
    phy.send(0, frame, LineError::none);

    uint64_t time = 0;
    int state = 0;
    while (time < 3 * kUs) {
        time = phy.next_time();
        phy.drive(time, *top);
        top->rgmii_txd = top->rgmii_rxd;
        top->rgmii_tx_ctl = top->rgmii_rx_ctl;
        top->rgmii_txc = top->rgmii_rxc;
        // The SFD's high nibble of the second frame is corrupted for as long
        // as it is on the pins.
        const bool sfd = ((top->rgmii_rxd >> 4) & 0xF) == 0xD && ((top->rgmii_rx_ctl >> 1) & 1);
        if (corrupt && phy.frames_sent == 2 && state < 2 && sfd) {
            top->rgmii_txd = uint16_t(top->rgmii_txd ^ 0x10);
            state = 1;
        } else if (state == 1) {
            state = 2;
        }
        phy.observe(time, *top);
    }
    if (!corrupt && (received.size() != 2 || received[0] != frame || received[1] != frame))
        report.fail(time, "looped frames differ");
    top->final();
    return Outcome{name, corrupt, report.failed(), report.first()};
}

// ---------------------------------------------------------------------------
// RGMII: a frame right behind another on the receive pins, RXC cycle by cycle
// ---------------------------------------------------------------------------
Outcome rgmii_stream_case(const std::string& name, int megabits, int shift)
{
    Report report;
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vmapper_top>(context.get(), "selftest");
    RgmiiPhy phy(2, report);
    phy.set_clock(0.0, 0.0);
    if (megabits != 1000)
        phy.set_speed(0, megabits);

    mapper::FrameContent content;
    content.length = 64;
    content.seed = 3;
    const std::vector<uint8_t> first = mapper::build_frame(content);
    content.seed = 4;
    const std::vector<uint8_t> second = mapper::build_frame(content);
    phy.send(0, first, LineError::none);
    Preamble preamble;
    preamble.length = 3;
    preamble.error_byte = 2;
    phy.follow(2, second, preamble);

    // Nibble and RX_CTL at the rising and at the falling edge of each cycle
    using Cycle = std::vector<int>;
    std::vector<Cycle> expected;
    auto add = [&](uint8_t data, bool valid, bool error) {
        if (megabits == 1000) {
            expected.push_back({data & 0xF, valid, data >> 4, valid != error});
        } else {
            expected.push_back({data & 0xF, valid, data & 0xF, valid != error});
            expected.push_back({data >> 4, valid, data >> 4, valid != error});
        }
    };
    for (int index = 0; index < 7; ++index)
        add(0x55, true, false);
    add(0xD5, true, false);
    for (uint8_t byte : first)
        add(byte, true, false);
    for (int index = 0; index < 2 + shift; ++index)
        expected.push_back({0, 0, 0, 0});
    for (int index = 1; index <= 3; ++index)
        add(0x55, true, index == 2);
    add(0xD5, true, false);
    for (uint8_t byte : second)
        add(byte, true, false);
    for (int index = 0; index < 4; ++index)
        expected.push_back({0, 0, 0, 0});

    const uint64_t period = megabits == 1000 ? 8 * kNs : megabits == 100 ? 40 * kNs : 400 * kNs;
    std::vector<Cycle> seen;
    Cycle cycle(4, 0);
    int last_rxc = 0;
    uint64_t last_rise = 0;
    uint64_t time = 0;
    while (time < 2 * period * (first.size() + second.size() + 40) && !report.failed()) {
        time = phy.next_time();
        phy.drive(time, *top);
        const int rxc = (top->rgmii_rxc >> 2) & 1;
        const int nibble = (top->rgmii_rxd >> 8) & 0xF;
        const int control = (top->rgmii_rx_ctl >> 2) & 1;
        if (rxc && !last_rxc) {
            if (last_rise != 0 && time - last_rise != period)
                report.fail(time, "RXC period of " + std::to_string(time - last_rise) + " fs");
            last_rise = time;
            cycle[0] = nibble;
            cycle[1] = control;
        } else if (!rxc && last_rxc) {
            cycle[2] = nibble;
            cycle[3] = control;
            if (cycle[1] || !seen.empty())
                seen.push_back(cycle);
        }
        last_rxc = rxc;
    }
    for (size_t index = 0; index < expected.size() && !report.failed(); ++index)
        if (index >= seen.size() || seen[index] != expected[index])
            report.fail(time, "receive pins differ from the expected cycles at cycle " +
                                  std::to_string(index));
    top->final();
    return Outcome{name, shift != 0, report.failed(), report.first()};
}

}  // namespace

int run_selftest()
{
    const Outcome outcomes[] = {
        sram_case("sram clean write and read", 0),
        sram_case("sram address setup", 1),
        sram_case("sram write data hold", 2),
        sram_case("sram write outside reservation", 3),
        sram_case("sram WE_N in reset", 4),
        sram_case("sram bus contention", 5),
        rgmii_case("rgmii loop", false),
        rgmii_case("rgmii corrupted SFD", true),
        rgmii_stream_case("rgmii exact gap", 1000, 0),
        rgmii_stream_case("rgmii gap one cycle off", 1000, 1),
        rgmii_stream_case("rgmii 100 Mb/s form", 100, 0),
        rgmii_stream_case("rgmii 10 Mb/s form", 10, 0),
        rgmii_stream_case("rgmii 100 Mb/s gap one cycle off", 100, -1),
    };
    int passed = 0;
    int failed = 0;
    for (const Outcome& outcome : outcomes) {
        const bool ok = outcome.failed == outcome.expect_failure;
        std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", outcome.name.c_str(),
                    outcome.failed ? outcome.text.c_str() : "no failure reported");
        (ok ? passed : failed) += 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

}  // namespace bench
