// ===========================================================================
// bench.cpp : one top-level case on the pins of mapper_top
// ===========================================================================
#include "bench.h"

#include <algorithm>
#include <climits>
#include <cmath>
#include <cstdlib>
#include <sstream>
#include <stdexcept>

#include "Vmapper_top___024root.h"
#include "ethernet.h"

namespace bench {

namespace {

// Register addresses of the Mapper Card Host Interface
constexpr uint16_t kSoftReset    = 0x0002;
constexpr uint16_t kResetStatus  = 0x0003;
constexpr uint16_t kIdentifier   = 0x0000;
constexpr uint16_t kUntagged     = 0x0200;
constexpr uint16_t kVlanIndex    = 0x0210;
constexpr uint16_t kVlanData     = 0x0211;
constexpr uint16_t kDscpIndex    = 0x0212;
constexpr uint16_t kDscpData     = 0x0213;
constexpr uint16_t kFlowNumber   = 0x0300;
constexpr uint16_t kFlowCommand  = 0x0301;
constexpr uint16_t kFlowStatus   = 0x0302;
constexpr uint16_t kFlowTime     = 0x0303;
constexpr uint16_t kConfig0      = 0x0304;
constexpr uint16_t kConfig1      = 0x0305;
constexpr uint16_t kConfig2      = 0x0306;
constexpr uint16_t kConfig3      = 0x0307;
constexpr uint16_t kFlowPortIndex = 0x0800;
constexpr uint16_t kFlowPortData  = 0x0801;
constexpr uint16_t kGoodFrames    = 0x0100;
constexpr uint16_t kFifoOverflows = 0x0107;
constexpr uint16_t kUnclassified  = 0x0108;
constexpr uint16_t kFifoLost      = 0x010A;
constexpr uint16_t kBoundary      = 0x010B;
constexpr uint16_t kStrayGrants   = 0x0325;
constexpr uint16_t kStrayFills    = 0x0326;
constexpr uint32_t kIdentity      = 0x4D415043;

// After a reset, register checks wait this long at most for the host to
// answer and for RESET_STATUS to read zero.
constexpr uint64_t kResetWait     = 500 * kUs;

constexpr uint16_t kHoldDelay     = 0x0807;
constexpr uint32_t kHoldBit       = 0x4;

// Held frames. A frame whose start at the egress pins lies more than
// kHoldJitter cycles from the others' offset to Ts + 4 x stamp + H breaks
// the playout rule; 12 cycles is the 0.1 us that the datasheet allows the
// sender time jitter and the stamp floor together, and the floor is not in
// this offset. A frame that starts within kLateWindow cycles of its last
// line word may have been complete only after its playout time.
constexpr int64_t  kHoldJitter    = 12;
constexpr int64_t  kLateWindow    = 400;

// Ts + 4 x stamp + H is the playout time in the sender's core cycles, so a
// held frame starts after it by the line loop, the receive path to
// sender_now (under 0.5 us in the datasheet's delay budget) and the port's
// own delay. The bench allows 1 us for the sum.
constexpr int64_t  kHoldOffset    = 125;

// Selection at the egress port: a shared frame may delay a held frame by 32
// byte times, or by a whole frame once it has been passed over for 1,542.
constexpr int64_t  kShareDelay    = 32;
constexpr int64_t  kPassOver      = 1542;

// The demapper looks a header up a few hundred cycles at most after its
// first bit left the line pins, so a table write that completes in this
// window around it may or may not apply to it.
constexpr int64_t  kLookupEarly   = 100;
constexpr int64_t  kLookupLate    = 500;
constexpr int      kStampOutside  = 0x2000;

const std::vector<std::string> kHarnessKeywords = {
    "untagged", "vlan", "dscp", "send", "phy", "line", "line_fault", "reset", "sram_error",
    "drain", "reference", "register", "sram", "far", "sample", "loss", "write", "hold", "hold_delay",
    "check", "reset_pin"};

// Exact receive framing and link speed
const std::vector<std::string> kPhyKeywords = {"phy_frame", "phy_link"};

int stamp_value(int code)
{
    return (code & 0x2000) ? code - 0x4000 : code;
}

uint64_t bytes_key(const std::vector<uint8_t>& bytes)
{
    uint64_t hash = 0xCBF29CE484222325ull;
    for (uint8_t byte : bytes)
        hash = (hash ^ byte) * 0x100000001B3ull;
    return hash ^ bytes.size();
}

std::string record_directory;

struct Options {
    const mapper::ExtraLine& line;
    std::string              path;

    [[noreturn]] void fail(const std::string& text) const
    {
        throw std::runtime_error(path + ":" + std::to_string(line.line) + ": " + text);
    }
    bool has(const std::string& key) const { return line.options.count(key) != 0; }
    std::string text(const std::string& key, const std::string& fallback = "") const
    {
        auto found = line.options.find(key);
        return found == line.options.end() ? fallback : found->second;
    }
    double real(const std::string& key, double fallback) const
    {
        if (!has(key))
            return fallback;
        try {
            size_t used = 0;
            const double value = std::stod(text(key), &used);
            if (used != text(key).size())
                fail("bad number for " + key);
            return value;
        } catch (const std::logic_error&) {
            fail("bad number for " + key);
        }
    }
    uint64_t number(const std::string& key, uint64_t fallback, bool required = false) const
    {
        if (!has(key)) {
            if (required)
                fail("missing " + key + "=");
            return fallback;
        }
        try {
            size_t used = 0;
            const uint64_t value = std::stoull(text(key), &used, 0);
            if (used != text(key).size())
                fail("bad number for " + key);
            return value;
        } catch (const std::logic_error&) {
            fail("bad number for " + key);
        }
    }
    int word(size_t index) const
    {
        if (index >= line.words.size())
            fail(line.keyword + ": missing field");
        try {
            return std::stoi(line.words[index], nullptr, 0);
        } catch (const std::logic_error&) {
            fail(line.keyword + ": bad field");
        }
    }
    void only(const std::vector<std::string>& keys) const
    {
        for (const auto& option : line.options)
            if (std::find(keys.begin(), keys.end(), option.first) == keys.end())
                fail(line.keyword + ": unknown option " + option.first);
    }
};

}  // namespace

void set_record_directory(const std::string& directory)
{
    record_directory = directory;
}

// ---------------------------------------------------------------------------
// Construction
// ---------------------------------------------------------------------------
Bench::Bench(const std::string& path) : path_(path)
{
    std::vector<std::string> keywords = kHarnessKeywords;
    keywords.insert(keywords.end(), kPhyKeywords.begin(), kPhyKeywords.end());
    traffic_ = mapper::read_traffic(path, keywords);
    if (!traffic_.frames.empty())
        throw std::runtime_error(path + ": frame commands belong to model cases");
    for (const mapper::HostInput& host : traffic_.hosts)
        if (host.kind == mapper::HostKind::burst || host.kind == mapper::HostKind::level ||
            host.kind == mapper::HostKind::stop)
            throw std::runtime_error(path + ": burst, level and stop are model commands");

    hold_.assign(1024, false);
    strict_.assign(1024, false);
    route_.assign(1024, {false, 0});
    for (int port = 0; port < 4; ++port)
        phys_.push_back(std::make_unique<RgmiiPhy>(port, report_));
    sram_ = std::make_unique<SramModel>(report_);
    framer_ = std::make_unique<FramerModel>(report_);
    spi_ = std::make_unique<SpiHost>();
    scoreboard_ = std::make_unique<Scoreboard>(report_);
    for (auto& phy : phys_)
        models_.push_back(phy.get());
    models_.push_back(sram_.get());
    models_.push_back(framer_.get());
    models_.push_back(spi_.get());

    for (auto& phy : phys_) {
        phy->on_start = [this](int port, const std::vector<uint8_t>& bytes, LineError error,
                               uint64_t) {
            const bool in_reset = ((before_.rst_rx_n >> port) & 1) == 0 || !before_.rst_core_n;
            scoreboard_->ingress_start(port, bytes, error, in_reset, time_);
        };
        phy->on_frame = [this](int port, const std::vector<uint8_t>& bytes, uint64_t time) {
            hold_departure(port, bytes);
            scoreboard_->drop_frame(port, bytes, time);
        };
    }
    framer_->on_frame = [this](const mapper::DropFrame& frame, uint64_t time, uint64_t early) {
        scoreboard_->line_frame(frame, time, cycle_, early);
    };
    framer_->on_header = [this](const mapper::DropFrame& frame, uint64_t header,
                                uint64_t header_early, uint64_t last_early) {
        hold_line(frame, header, header_early, last_early);
    };
    framer_->on_far_frame = [this](const mapper::DropFrame& frame, uint64_t time) {
        scoreboard_->far_frame(frame, time);
    };

    // RDI goes out while the receiver has an alarm and not once it has been
    // in frame for two line frames.
    framer_->on_line_frame = [this](bool rdi, uint64_t time) {
        if (rdi) {
            rdi_frames_ += 1;
            rdi_due_ = kNoEvent;
            if (last_line_ok_ && line_was_up_ && time > line_up_since_ + 24 * kUs)
                report_.fail(time, "RDI sent while the line receiver is in frame");
        }
        if (time > rdi_due_)
            report_.fail(time, "no RDI sent during a line alarm");
    };
    sram_->write_check = [this](uint32_t address, bool* descriptor, uint64_t time) {
        return scoreboard_->write_allowed(address, descriptor, time);
    };
    sram_->launched_in_reset = [this]() { return sram_launch_in_reset_; };
    sram_->on_error = [this](uint32_t address, bool descriptor, int bits) {
        scoreboard_->sram_error(address, descriptor, bits);
    };

    build_stimulus();

    if (!record_directory.empty()) {
        const size_t slash = path.rfind('/');
        std::string name = slash == std::string::npos ? path : path.substr(slash + 1);
        if (name.size() > 4 && name.compare(name.size() - 4, 4, ".txt") == 0)
            name.resize(name.size() - 4);
        const std::string file = record_directory + "/" + name + ".rec";
        record_ = std::fopen(file.c_str(), "w");
        if (!record_)
            throw std::runtime_error("cannot write " + file);
        scoreboard_->record = record_;
    }

    context_ = std::make_unique<VerilatedContext>();
    context_->fatalOnError(false);
    top_ = std::make_unique<Vmapper_top>(context_.get(), "top");
    top_->reset_n = 0;
    top_->ref_clk = 0;
    top_->spi_cs_n = 1;
    top_->spi_sck = 0;
    top_->spi_mosi = 0;
    top_->phy_int_n = 0xF;
    top_->mdio = 1;
    top_->line_rx_clk = 0;
    top_->line_rx_data = 0;
    top_->rgmii_rxc = 0;
    top_->rgmii_rx_ctl = 0;
    top_->rgmii_rxd = 0;
}

Bench::~Bench()
{
    if (top_)
        top_->final();
    if (record_)
        std::fclose(record_);
}

uint64_t Bench::cycle_time(uint64_t cycle) const
{
    // Core cycles after the traffic start, as fs from this run's clock
    return time_ + (cycle > cycle_ ? cycle - cycle_ : 0) * kCycle;
}

// ---------------------------------------------------------------------------
// Stimulus from the case
// ---------------------------------------------------------------------------
void Bench::build_stimulus()
{
    for (const mapper::ExtraLine& line : traffic_.extra) {
        const Options options{line, path_};
        const std::string& keyword = line.keyword;

        if (keyword == "phy") {
            options.only({"ppm", "drift"});
            const int port = options.word(0);
            if (port < 0 || port > 3)
                options.fail("phy: port out of range");
            const double ppm = options.real("ppm", 0.0);
            if (std::fabs(ppm) > 100.0)
                options.fail("phy: offset beyond 100 ppm");
            phys_[size_t(port)]->set_clock(ppm, options.real("drift", 0.0));
        } else if (keyword == "phy_link") {
            options.only({"speed", "at"});
            const int port = options.word(0);
            if (port < 0 || port > 3)
                options.fail("phy_link: port out of range");
            const uint64_t speed = options.number("speed", 0, true);
            if (speed != 10 && speed != 100)
                options.fail("phy_link: speed is 10 or 100");
            (void)options.number("at", 0, true);
        } else if (keyword == "phy_frame") {
            options.only({"at", "idle", "length", "preamble", "preamble_error", "vid", "dscp"});
            const int port = options.word(0);
            if (port < 0 || port > 3)
                options.fail("phy_frame: port out of range");
            if (options.has("at") == options.has("idle"))
                options.fail("phy_frame: give either at= or idle=");
            if (options.has("idle") && options.number("idle", 0) < 1)
                options.fail("phy_frame: idle is at least one cycle");
            const uint64_t length = options.number("length", 0, true);
            if (length < 64 || length > 1522)
                options.fail("phy_frame: length outside 64 to 1,522 bytes");
            const uint64_t preamble = options.number("preamble", 7);
            if (preamble > 64 || options.number("preamble_error", 0) > preamble)
                options.fail("phy_frame: preamble is 0 to 64 bytes, preamble_error one of them");
        } else if (keyword == "reference") {
            options.only({"ppm"});
            ref_ppm_ = options.real("ppm", 0.0);
        } else if (keyword == "line") {
            options.only({"delay", "skew"});
            framer_->set_delay(options.number("delay", 3000) * kPs);
            std::stringstream skews(options.text("skew", "0,0,0,0,0"));
            std::string item;
            int lane = 0;
            while (std::getline(skews, item, ',') && lane < mapper::kLanes)
                framer_->set_skew(lane++, std::stoi(item));
            if (lane != mapper::kLanes)
                options.fail("line: skew needs five values");
        } else if (keyword == "sram") {
            options.only({"pad"});
            const uint64_t pad = options.number("pad", 4000);
            if (pad < 2500 || pad > 4000)
                options.fail("sram: pad delay outside 2,500 to 4,000 ps");
            sram_->set_pad_delay(pad * kPs);
        } else if (keyword == "far") {
            options.only({"flow", "port", "k", "length", "ppm", "at"});
            FramerModel::FarEnd far;
            far.flow = int(options.number("flow", 0, true));
            far.port = int(options.number("port", 0, true));
            far.step = int(options.number("k", 500));
            far.length = int(options.number("length", 1522));
            far.ppm = options.real("ppm", 0.0);
            if (far.flow < 0 || far.flow >= mapper::kFlows || far.port < 0 || far.port > 3 ||
                far.step < 1 || far.step > mapper::kMaxStep || far.length < 64 ||
                far.length > 1522)
                options.fail("far: value out of range");
            if (std::fabs(far.ppm) > 200.0)
                options.fail("far: offset beyond 200 ppm");
            if (framer_->far_end())
                options.fail("far: one far end only");
            framer_->set_far_end(far);
        } else if (keyword == "sample") {
            options.only({"every", "clear", "at"});
            (void)options.word(0);
            if (options.number("every", 0, true) < 100)
                options.fail("sample: every= below 100 cycles");
        } else if (keyword == "loss") {
            options.only({"at_least", "account"});
            const int port = options.word(0);
            if (port < 0 || port > 3)
                options.fail("loss: port out of range");
            scoreboard_->allow_loss(port);
        } else if (keyword == "write") {
            options.only({"at", "value"});
            (void)options.word(0);
            (void)options.number("value", 0, true);
        } else if (keyword == "register") {
            options.only({"at_least", "mask", "value"});
            (void)options.word(0);
            if (!options.has("at_least") && !options.has("value"))
                options.fail("register: give at_least= or value=");
        } else if (keyword == "hold") {
            options.only({"at", "value", "strict"});
            const int flow = options.word(0);
            if (flow < 0 || flow >= mapper::kFlows)
                options.fail("hold: flow out of range");
            if (options.number("value", 1) > 1 || options.number("strict", 0) > 1)
                options.fail("hold: value and strict are 0 or 1");
            strict_[size_t(flow)] = options.number("strict", 0) != 0;
            if (!options.has("at"))
                hold_[size_t(flow)] = options.number("value", 1) != 0;
        } else if (keyword == "hold_delay") {
            options.only({"judge"});
            const int delay = options.word(0);
            if (delay < 0 || delay > 65535)
                options.fail("hold_delay: 0 to 65,535 cycles");
            if (options.number("judge", 1) > 1)
                options.fail("hold_delay: judge is 0 or 1");
            hold_delay_ = uint32_t(delay);
            hold_delay_written_ = true;
            hold_judged_ = options.number("judge", 1) != 0;
        } else if (keyword == "check") {
            options.only({"at", "reset", "mask", "value"});
            const int address = options.word(0);
            if (address < 0 || address > 0xFFFF)
                options.fail("check: address out of range");
            if (!options.has("value") || options.has("at") == options.has("reset"))
                options.fail("check: give value= and one of at= or reset=");
            std::stringstream resets(options.text("reset"));
            std::string item;
            while (std::getline(resets, item, ',')) {
                char* end = nullptr;
                const long reset = std::strtol(item.c_str(), &end, 10);
                if (item.empty() || *end != 0 || reset < 1)
                    options.fail("check: reset= lists core resets counted from 1");
                reset_checks_[reset].push_back(Check{line.line, uint16_t(address),
                                                     uint32_t(options.number("mask", 0xFFFFFFFF)),
                                                     uint32_t(options.number("value", 0))});
            }
        } else if (keyword == "reset_pin") {
            options.only({"at", "width"});
            (void)options.number("at", 0, true);
            const uint64_t width = options.number("width", 500);
            if (width < 100 || width > 100000)
                options.fail("reset_pin: width of 100 to 100,000 ns");
        } else if (keyword == "untagged" || keyword == "vlan" || keyword == "dscp" ||
                   keyword == "send" || keyword == "line_fault" || keyword == "reset" ||
                   keyword == "sram_error" || keyword == "drain") {
            // Applied when the configuration and the traffic start
        } else {
            options.fail("unknown keyword " + keyword);
        }
    }
}

void Bench::program_tables()
{
    for (const mapper::ExtraLine& line : traffic_.extra) {
        const Options options{line, path_};
        if (line.keyword == "untagged" || line.keyword == "vlan") {
            options.only({"flow", "map", "vid", "enable"});
            const int port = options.word(0);
            uint16_t entry = uint16_t(options.number("enable", 1) ? 0x8000 : 0);
            if (options.has("map"))
                entry |= uint16_t(0x4000 | (options.number("map", 0) & 0xF));
            else
                entry |= uint16_t(options.number("flow", 0, true) & 0x3FF);
            if (line.keyword == "untagged") {
                spi_->write(uint16_t(kUntagged + port), entry,
                            [this, port, entry](uint32_t, uint64_t time) {
                                scoreboard_->set_untagged(time, port, entry);
                            });
            } else {
                const int vid = int(options.number("vid", 0, true));
                spi_->write(kVlanIndex, uint32_t(vid | (port << 12)));
                spi_->write(kVlanData, entry, [this, port, vid, entry](uint32_t, uint64_t time) {
                    scoreboard_->set_vlan(time, port, vid, entry);
                });
            }
        } else if (line.keyword == "dscp") {
            options.only({"dscp", "flow", "enable"});
            const int map = options.word(0);
            const int dscp = int(options.number("dscp", 0, true));
            const uint16_t entry = uint16_t((options.number("enable", 1) ? 0x8000 : 0) |
                                            (options.number("flow", 0, true) & 0x3FF));
            spi_->write(kDscpIndex, uint32_t(dscp | (map << 6)));
            spi_->write(kDscpData, entry, [this, map, dscp, entry](uint32_t, uint64_t time) {
                scoreboard_->set_dscp(time, map, dscp, entry);
            });
        }
    }
}

// Flow-to-port entry with the hold bit of a flow or route line
// ---------------------------------------------------------------------------
// Flow commands through the register map
// ---------------------------------------------------------------------------
void Bench::flow_command(int code, int flow, const mapper::FlowConfig& config,
                         std::function<void()> done)
{
    spi_->write(kFlowNumber, uint32_t(flow));
    spi_->write(kConfig0, uint32_t(config.step | (config.port << 16) |
                                   (config.enable ? 0x80000000u : 0)));
    // A rate write takes only k from CONFIG0.
    if (code != 3) {
        spi_->write(kConfig1, config.burst);
        spi_->write(kConfig2, uint32_t(config.window));
        spi_->write(kConfig3, uint32_t(config.base | (config.size << 16)));
    }

    // Model steps wait from the start of the command write until its issue
    // cycle is read back.
    auto poll = std::make_shared<std::function<void(uint32_t, uint64_t)>>();
    *poll = [this, code, flow, config, done, poll](uint32_t status, uint64_t) {
        if (status & 1) {
            spi_->read(kFlowStatus, *poll);
            return;
        }
        const int refusal = (status & 4) ? int((status >> 4) & 7) : 0;
        spi_->read(kFlowTime, [this, code, flow, config, refusal, done](uint32_t issue, uint64_t) {
            scoreboard_->flow_command(issue, code, flow, config, refusal);
            scoreboard_->release();
            if (done)
                done();
        });
    };
    spi_->write(kFlowCommand, uint32_t(code),
                [this, poll](uint32_t, uint64_t) { spi_->read(kFlowStatus, *poll); },
                [this](uint32_t, uint64_t) { scoreboard_->hold(cycle_); });
}

void Bench::poll_reset_status(std::function<void()> done)
{
    spi_->read(kResetStatus, [this, done](uint32_t status, uint64_t) {
        if (status & 0x100)
            poll_reset_status(done);
        else
            done();
    });
}

void Bench::start_configuration()
{
    poll_reset_status([this]() {
        program_tables();
        if (hold_delay_written_)
            spi_->write(kHoldDelay, hold_delay_);

        // Routes and flows written in the case's order, one command at a time
        auto steps = std::make_shared<std::vector<mapper::HostInput>>();
        for (const mapper::HostInput& host : traffic_.hosts)
            if (host.time == 0)
                steps->push_back(host);
        auto next = std::make_shared<std::function<void(size_t)>>();
        *next = [this, steps, next](size_t index) {
            if (index == steps->size()) {
                spi_->read(kIdentifier, [this](uint32_t identifier, uint64_t time) {
                    if (identifier != 0x4D415043)
                        report_.fail(time, "ID register reads " + std::to_string(identifier));
                    configured_ = true;
                });
                return;
            }
            const mapper::HostInput host = (*steps)[index];
            if (host.kind == mapper::HostKind::route) {
                route_[size_t(host.flow)] = {host.enable, int(host.value)};
                if (host.hold)
                    hold_[size_t(host.flow)] = true;
                write_route(host.flow);
                scoreboard_->set_route(host.flow, host.enable, int(host.value));
                (*next)(index + 1);
                return;
            }
            if (host.kind == mapper::HostKind::configure) {
                route_[size_t(host.flow)] = {host.config.enable, host.config.port};
                if (host.hold)
                    hold_[size_t(host.flow)] = true;
                write_route(host.flow);
                scoreboard_->set_route(host.flow, host.config.enable, host.config.port);
            }
            const int code = host.kind == mapper::HostKind::configure ? 2
                           : host.kind == mapper::HostKind::rate      ? 3
                                                                      : 4;
            mapper::FlowConfig config = host.config;
            if (host.kind == mapper::HostKind::rate)
                config.step = int(host.value);
            flow_command(code, host.flow, config, [next, index]() { (*next)(index + 1); });
        };
        (*next)(0);
    });
}

// ---------------------------------------------------------------------------
// Held flows
// ---------------------------------------------------------------------------
void Bench::write_route(int flow)
{
    const auto& route = route_[size_t(flow)];
    const bool held = hold_[size_t(flow)];
    spi_->write(kFlowPortIndex, uint32_t(flow));
    spi_->write(kFlowPortData,
                uint32_t((route.first ? 0x8000 : 0) | (held ? kHoldBit : 0) | uint32_t(route.second)),
                [this, flow, held](uint32_t, uint64_t) {
                    hold_changes_.push_back(HoldChange{cycle_, flow, held});
                });
}

// Every frame deframed from the line output, with its header's stamp and
// the cycles of its header and last word on the line pins
void Bench::hold_line(const mapper::DropFrame& frame, uint64_t header, uint64_t header_early,
                      uint64_t last_early)
{
    if (framer_->far_end())
        return;
    if (int((header >> 16) & 0x3FF) != frame.flow || int((header >> 26) & 0x7FF) != frame.length ||
        mapper::header_crc(header) != uint16_t(header)) {
        report_.fail(time_, "harness: header of a deframed frame of " + std::to_string(frame.flow) +
                                " not found in the payload");
        return;
    }
    HeldFrame held;
    held.flow = frame.flow;
    held.length = frame.length;
    held.stamp = int(header >> 50) & 0x3FFF;
    held.header = cycle_ - header_early;
    held.last = cycle_ - last_early;
    held.epoch = epoch_;

    // A frame due at once can leave the egress port before the framer has
    // deframed the whole line frame that carried it.
    const uint64_t key = bytes_key(frame.bytes);
    auto early = early_departures_.find(key);
    if (early != early_departures_.end() && !early->second.empty()) {
        const HeldFrame& departure = early->second.front();
        held.left = true;
        held.port = departure.port;
        held.start = departure.start;
        held.gap = departure.gap;
        held.before = departure.before;
        held.before_start = departure.before_start;
        early->second.pop_front();
    } else {
        held_by_bytes_[key].push_back(held_frames_.size());
    }
    held_frames_.push_back(held);
}

void Bench::hold_departure(int port, const std::vector<uint8_t>& bytes)
{
    HeldFrame departure;
    departure.left = true;
    departure.port = port;
    departure.start = cycle_ - (8 + bytes.size());
    departure.gap = departure.start - port_end_[size_t(port)];
    departure.before = port_frame_[size_t(port)];
    departure.before_start = port_start_[size_t(port)];
    port_end_[size_t(port)] = cycle_;
    port_start_[size_t(port)] = departure.start;

    const uint64_t key = bytes_key(bytes);
    auto found = held_by_bytes_.find(key);
    if (found == held_by_bytes_.end() || found->second.empty()) {
        early_departures_[key].push_back(departure);
        port_frame_[size_t(port)] = -1;
        return;
    }
    HeldFrame& frame = held_frames_[found->second.front()];
    port_frame_[size_t(port)] = long(found->second.front());
    found->second.pop_front();
    frame.left = true;
    frame.port = port;
    frame.start = departure.start;
    frame.gap = departure.gap;
    frame.before = departure.before;
    frame.before_start = departure.before_start;
}

// Each held frame starts at its playout time: its offset to the header's
// line time plus 4 x stamp plus H is the same for every frame of one line
// epoch, the smallest offset of a frame that found its port idle. A later
// start is allowed only behind the frame before it (a gap of 12 bytes).
// A frame without the hold bit that started after this frame arrived may
// delay it by 32 byte times, or by more only if it had waited 1,542 byte
// times itself, or if it joined its flow's held queue and was due first.
void Bench::check_hold()
{
    if (!hold_judged_) {
        hold_summary_ = ", held frame starts not judged";
        return;
    }
    int64_t worst = INT64_MIN;
    int64_t worst_idle = INT64_MIN;
    int64_t worst_wait = 0;
    long checked = 0;
    long outside = 0;
    long blocked = 0;
    long at_loss = 0;
    int64_t offset_low = INT64_MAX;
    int64_t offset_high = INT64_MIN;
    for (HeldFrame& frame : held_frames_) {
        // The hold bit as the table held it when the header was looked up
        frame.held = false;
        for (const HoldChange& change : hold_changes_) {
            if (change.flow != frame.flow && change.flow >= 0)
                continue;
            if (int64_t(change.cycle) <= int64_t(frame.header))
                frame.held = change.value;
            else if (int64_t(change.cycle) < int64_t(frame.header) + kLookupLate)
                frame.known = false;
            if (std::llabs(int64_t(change.cycle) - int64_t(frame.header)) < kLookupEarly)
                frame.known = false;
        }

        // A line loss leaves the due times of committed frames as they were.
        for (uint64_t fall : line_falls_)
            if (frame.left && fall > frame.header && fall <= frame.start)
                at_loss += frame.held;
    }

    // A frame without the hold bit joins its flow's held queue while that
    // queue still holds a frame, held or itself joined so, that leaves
    // after it arrives: 1 bound, 0 shared, -1 unknown from the pins
    std::vector<int> bound(held_frames_.size(), 0);
    std::map<std::pair<int, int>, size_t> latest;
    for (size_t index = 0; index < held_frames_.size(); ++index) {
        const HeldFrame& frame = held_frames_[index];
        const auto key = std::make_pair(frame.epoch, frame.flow);
        const auto found = latest.find(key);
        latest[key] = index;
        if (found == latest.end())
            continue;
        const HeldFrame& previous = held_frames_[found->second];
        const int chain = previous.held ? 1 : bound[found->second];
        if (chain != 1 || !previous.left)
            bound[index] = chain == 0 ? 0 : -1;
        else if (previous.start < frame.last)
            bound[index] = 0;
        else
            bound[index] = previous.start > frame.last + kLateWindow ? 1 : -1;
    }

    for (int epoch = 0; epoch <= epoch_; ++epoch) {
        std::vector<HeldFrame*> frames;
        for (HeldFrame& frame : held_frames_)
            if (frame.epoch == epoch && frame.held && frame.known && frame.left)
                frames.push_back(&frame);
        auto offset = [&](const HeldFrame& frame) {
            return int64_t(frame.start) -
                   (int64_t(frame.header) + 4 * stamp_value(frame.stamp) + int64_t(hold_delay_));
        };
        // The smallest offset of the frames after a long idle stretch of
        // their port, else of those not started right behind another
        int64_t base = INT64_MAX;
        for (uint64_t idle : {uint64_t(2000), uint64_t(13), uint64_t(0)}) {
            for (const HeldFrame* frame : frames)
                if (frame->stamp != kStampOutside && frame->gap >= idle)
                    base = std::min(base, offset(*frame));
            if (base != INT64_MAX)
                break;
        }

        if (base != INT64_MAX) {
            offset_low = std::min(offset_low, base);
            offset_high = std::max(offset_high, base);
        }

        for (const HeldFrame* frame : frames) {
            const std::string name = "a frame of flow " + std::to_string(frame->flow) + " on port " +
                                     std::to_string(frame->port) + " at cycle " +
                                     std::to_string(frame->start);
            if (frame->stamp == kStampOutside) {
                // due at once, so it waits only for the frames before it
                outside += 1;
                const int64_t wait = int64_t(frame->start) - int64_t(frame->last);
                worst_wait = std::max(worst_wait, wait);
                if (wait > 2 * kLateWindow && frame->gap > 13)
                    report_.fail(time_, name + " with the out-of-range stamp started " +
                                            std::to_string(wait) + " cycles after its last word");
                continue;
            }
            // Blocked when its port was still busy or in its gap at the start
            // the frame would have had at the common offset
            checked += 1;
            const int64_t excess = offset(*frame) - base;
            const bool late = int64_t(frame->start) - int64_t(frame->last) < kLateWindow;
            const bool behind = excess + 12 > int64_t(frame->gap);
            worst = std::max(worst, excess);
            if (!behind)
                worst_idle = std::max(worst_idle, excess);
            blocked += behind && excess > kHoldJitter;
            if (excess < -kHoldJitter)
                report_.fail(time_, name + " started " + std::to_string(-excess) +
                                        " cycles before its playout time");
            else if (excess > kHoldJitter && !late && (!behind || strict_[size_t(frame->flow)]))
                report_.fail(time_, name + " started " + std::to_string(excess) +
                                        " cycles after its playout time" +
                                        (behind ? "" : " with its port idle"));
            else if (excess > kHoldJitter + kShareDelay && behind && !late && frame->before >= 0 &&
                     !held_frames_[size_t(frame->before)].held &&
                     frame->before_start > frame->last + kLateWindow) {
                const HeldFrame& ahead = held_frames_[size_t(frame->before)];
                const int64_t playout = int64_t(frame->start) - excess;
                const int queue = bound[size_t(frame->before)];
                if (queue == 0 && int64_t(ahead.start) - int64_t(ahead.last) < kPassOver)
                    report_.fail(time_, name + " waited " + std::to_string(excess) +
                                            " cycles behind a shared frame of flow " +
                                            std::to_string(ahead.flow) +
                                            " that started after it arrived and had waited " +
                                            std::to_string(ahead.start - ahead.last) +
                                            " cycles from its last line word");
                else if (queue == 1 && int64_t(ahead.last) > playout)
                    report_.fail(time_, name + " waited " + std::to_string(excess) +
                                            " cycles behind a frame of flow " +
                                            std::to_string(ahead.flow) +
                                            " due at once that arrived after its playout time");
            }
        }
    }
    if (checked + outside == 0)
        return;

    // The offset is the loop and receive delay of the header's line word to
    // sender_now and the port's own delay to its first preamble byte.
    if (offset_low != INT64_MAX && (offset_low < 0 || offset_high > kHoldOffset))
        report_.fail(time_, "held frames start " + std::to_string(offset_low) + " to " +
                                std::to_string(offset_high) +
                                " cycles after Ts + 4 x stamp + H, outside 0 to " +
                                std::to_string(kHoldOffset));
    std::ostringstream text;
    text << ", held frames " << checked << " at " << offset_low << " to " << offset_high
         << " cycles after Ts + 4 x stamp + H, worst start after the playout time "
         << (worst == INT64_MIN ? 0 : worst) << " cycles ("
         << (worst_idle == INT64_MIN ? 0 : worst_idle) << " on an idle port), " << blocked
         << " behind other frames, " << outside << " out of range (longest wait " << worst_wait
         << " cycles), " << at_loss << " left after a line loss began";
    hold_summary_ = text.str();
}

// Resets of several domains may overlap, so each write keeps the bits of
// the others.
void Bench::soft_reset(int bit, uint64_t length)
{
    soft_bits_ |= 1u << bit;
    spi_->write(kSoftReset, soft_bits_);
    timed_.push_back(Timed{cycle_ - traffic_start_ + length, [this, bit]() {
        soft_bits_ &= ~(1u << bit);
        spi_->write(kSoftReset, soft_bits_);
    }});
    std::stable_sort(timed_.begin() + long(next_timed_), timed_.end(),
                     [](const Timed& a, const Timed& b) { return a.cycle < b.cycle; });
}

// A register read in mid-run, optionally cleared by a write of zero
void Bench::sample_register(uint16_t address, bool clear)
{
    spi_->read(address, [this, address](uint32_t value, uint64_t time) {
        if (record_)
            std::fprintf(record_, "sample %llu %u %u\n", (unsigned long long)(time / kPs),
                         unsigned(address), value);
    });
    if (clear)
        spi_->write(address, 0);
}

void Bench::start_traffic()
{
    if (record_)
        std::fprintf(record_, "start %llu %llu\n", (unsigned long long)(time_ / kPs),
                     (unsigned long long)cycle_);
    traffic_start_ = cycle_;
    traffic_started_ = true;
    timed_.clear();
    next_timed_ = 0;
    uint32_t seed = 1;

    for (const mapper::ExtraLine& line : traffic_.extra) {
        const Options options{line, path_};
        const std::string& keyword = line.keyword;

        // A good frame of the line's tag and DSCP, with its own content seed
        auto content_of = [&](int port, int length) {
            mapper::FrameContent content;
            content.length = length;
            content.tagged = options.has("vid");
            content.vid = int(options.number("vid", 0));
            content.ip = true;
            content.dscp = int(options.number("dscp", 0));
            content.seed = seed++ * 7919u + uint32_t(port);
            content.source_port = port;
            return content;
        };

        if (keyword == "send") {
            options.only({"at", "length", "count", "gap", "pace", "vid", "dscp", "error", "ipv6"});
            const int port = options.word(0);
            if (port < 0 || port > 3)
                options.fail("send: port out of range");
            const uint64_t at = options.number("at", 0, true);
            const int length = int(options.number("length", 0, true));
            const uint64_t count = options.number("count", 1);
            const uint64_t gap = options.number("gap", uint64_t(length + 20));
            // pace=K spaces the frames at the contract of K steps less the
            // 10 ppm margin, (L + 20) x 500 / K x 1.00001 cycles.
            const double pace = options.real("pace", 0.0);
            if (options.has("pace") && (pace < 1.0 || pace > 500.0 || options.has("gap")))
                options.fail("send: pace is 1 to 500 and excludes gap");
            const long double spacing = options.has("pace")
                ? (long double)(length + 20) * 500.0L / pace * 1.00001L * kCycle
                : (long double)gap * kCycle;
            const uint64_t first = cycle_time(cycle_ + at);
            const std::string error = options.text("error", "none");
            LineError kind = LineError::none;
            if (error == "fcs")
                kind = LineError::fcs;
            else if (error == "runt")
                kind = LineError::runt;
            else if (error == "oversize")
                kind = LineError::oversize;
            else if (error == "rx_er")
                kind = LineError::receive_error;
            else if (error != "none")
                options.fail("send: unknown error " + error);
            if ((kind == LineError::runt) != (length < 64) ||
                (kind == LineError::oversize) != (length > 1522))
                options.fail("send: length and error kind disagree");

            for (uint64_t index = 0; index < count; ++index) {
                const mapper::FrameContent content = content_of(port, int(length));
                std::vector<uint8_t> bytes = mapper::build_frame(content);
                if (options.number("ipv6", 0)) {
                    const size_t type = content.tagged ? 16 : 12;
                    bytes[type] = 0x86;
                    bytes[type + 1] = 0xDD;
                    bytes[type + 2] = uint8_t(0x60 | (content.dscp >> 2));
                    bytes[type + 3] = uint8_t((content.dscp & 3) << 6);
                    bytes.resize(bytes.size() - 4);
                    mapper::append_fcs(bytes);
                }
                phys_[size_t(port)]->send(first + uint64_t(std::llround(index * spacing)), bytes,
                                          kind);
            }
        } else if (keyword == "phy_link") {
            phys_[size_t(options.word(0))]->set_speed(cycle_time(cycle_ + options.number("at", 0)),
                                                      int(options.number("speed", 0)));
        } else if (keyword == "phy_frame") {
            const int port = options.word(0);
            const std::vector<uint8_t> bytes =
                mapper::build_frame(content_of(port, int(options.number("length", 0))));

            Preamble preamble;
            preamble.length = int(options.number("preamble", 7));
            preamble.error_byte = int(options.number("preamble_error", 0));
            if (options.has("at"))
                phys_[size_t(port)]->send(cycle_time(cycle_ + options.number("at", 0)), bytes,
                                          preamble.error_byte ? LineError::receive_error
                                                              : LineError::none,
                                          preamble);
            else if (!phys_[size_t(port)]->follow(int(options.number("idle", 0)), bytes, preamble))
                options.fail("phy_frame: no frame given before it on port " + std::to_string(port));
        } else if (keyword == "far") {
            framer_->far_traffic(cycle_time(cycle_ + options.number("at", 0)),
                                 cycle_time(cycle_ + traffic_.end));
        } else if (keyword == "sample") {
            const uint16_t address = uint16_t(options.word(0));
            const bool clear = options.number("clear", 0) != 0;
            const uint64_t every = options.number("every", 0, true);
            for (uint64_t at = options.number("at", every); at < traffic_.end; at += every)
                timed_.push_back(Timed{at, [this, address, clear]() {
                    sample_register(address, clear);
                }});
        } else if (keyword == "line_fault") {
            options.only({"at", "kind", "length", "lane"});
            const uint64_t at = cycle_time(cycle_ + options.number("at", 0, true));
            const std::string kind = options.text("kind");
            if (kind == "clock")
                framer_->clock_loss(at, options.number("length", 0, true) * kCycle);
            else if (kind == "slip")
                framer_->slip(at, int(options.number("lane", 0, true)));
            else
                options.fail("line_fault: kind is clock or slip");
            alarm_due_.push_back(at + 100 * kUs);
        } else if (keyword == "reset") {
            options.only({"at", "domain", "length"});
            const std::string domain = options.text("domain");
            int bit = -1;
            if (domain == "core")
                bit = 0;
            else if (domain == "sram")
                bit = 1;
            else if (domain.size() == 3 && domain.compare(0, 2, "rx") == 0 && domain[2] >= '0' &&
                     domain[2] <= '3')
                bit = 2 + (domain[2] - '0');
            else if (domain == "line")
                bit = 6;
            else
                options.fail("reset: unknown domain " + domain);
            const uint64_t length = options.number("length", 1000);
            timed_.push_back(Timed{options.number("at", 0, true),
                                   [this, bit, length]() { soft_reset(bit, length); }});
        } else if (keyword == "hold" && options.has("at")) {
            const int flow = options.word(0);
            const bool value = options.number("value", 1) != 0;
            timed_.push_back(Timed{options.number("at", 0, true), [this, flow, value]() {
                hold_[size_t(flow)] = value;
                write_route(flow);
            }});
        } else if (keyword == "write") {
            const uint16_t address = uint16_t(options.word(0));
            const uint32_t value = uint32_t(options.number("value", 0, true));
            timed_.push_back(Timed{options.number("at", 0),
                                   [this, address, value]() { spi_->write(address, value); }});
        } else if (keyword == "check" && options.has("at")) {
            const Check check{line.line, uint16_t(options.word(0)),
                              uint32_t(options.number("mask", 0xFFFFFFFF)),
                              uint32_t(options.number("value", 0))};
            checks_pending_ += 1;
            timed_.push_back(Timed{options.number("at", 0), [this, check]() {
                read_check(check, [this](const std::string& text) {
                    checks_pending_ -= 1;
                    if (!text.empty())
                        report_.fail(time_, text);
                });
            }});
        } else if (keyword == "reset_pin") {
            const uint64_t width = options.number("width", 500) * kNs;
            timed_.push_back(Timed{options.number("at", 0), [this, width]() { pin_width_ = width; }});
        } else if (keyword == "sram_error") {
            options.only({"at", "target", "bits"});
            const bool descriptor = options.text("target", "data") == "descriptor";
            const int bits = int(options.number("bits", 1));
            timed_.push_back(Timed{options.number("at", 0, true),
                                   [this, descriptor, bits]() { sram_->inject(descriptor, bits); }});
        }
    }

    for (const mapper::HostInput& host : traffic_.hosts) {
        if (host.time == 0)
            continue;
        timed_.push_back(Timed{host.time, [this, host]() {
            mapper::FlowConfig config = host.config;
            if (host.kind == mapper::HostKind::rate)
                config.step = int(host.value);
            if (host.kind == mapper::HostKind::route) {
                route_[size_t(host.flow)] = {host.enable, int(host.value)};
                if (host.hold)
                    hold_[size_t(host.flow)] = true;
                write_route(host.flow);
                scoreboard_->set_route(host.flow, host.enable, int(host.value));
                return;
            }
            const int code = host.kind == mapper::HostKind::configure ? 2
                           : host.kind == mapper::HostKind::rate      ? 3
                                                                      : 4;
            queue_command(Command{code, host.flow, config});
        }});
    }
    std::stable_sort(timed_.begin(), timed_.end(),
                     [](const Timed& a, const Timed& b) { return a.cycle < b.cycle; });
}

// ---------------------------------------------------------------------------
// Simulation loop
// ---------------------------------------------------------------------------
void Bench::read_peek(Peek& peek) const
{
    const auto* root = top_->rootp;
    peek.core_clk = root->mapper_top__DOT__core_clk;
    peek.sram_clk = root->mapper_top__DOT__sram_bus_clk;
    peek.now = root->mapper_top__DOT__now;
    peek.rst_core_n = root->mapper_top__DOT__rst_core_n;
    peek.rst_sram_n = root->mapper_top__DOT__rst_sram_n;
    peek.rst_rx_n = root->mapper_top__DOT__rst_rx_n;
    peek.rst_line_rx_n = root->mapper_top__DOT__rst_line_rx_n;
    peek.line_ok = root->mapper_top__DOT__line_ok;
    peek.pw_ready = root->mapper_top__DOT__pw_ready;
    peek.pw_boundary = root->mapper_top__DOT__pw_boundary;
    peek.pw_word = root->mapper_top__DOT__pw_word;
    peek.adm_valid = root->mapper_top__DOT__adm_valid;
    peek.adm_ready = root->mapper_top__DOT__adm_ready;
    peek.adm_flow = root->mapper_top__DOT__adm_flow;
    peek.adm_length = root->mapper_top__DOT__adm_length;
    peek.adm_port = root->mapper_top__DOT__adm_port;
    peek.adm_done = root->mapper_top__DOT__adm_done;
    peek.adm_cause = root->mapper_top__DOT__adm_cause;
    peek.adm_addr = root->mapper_top__DOT__adm_addr;
    peek.adm_base = root->mapper_top__DOT__adm_base;
    peek.adm_last = root->mapper_top__DOT__adm_last;
    peek.adm_time = root->mapper_top__DOT__adm_time;
    peek.cm_valid = root->mapper_top__DOT__cm_valid;
    peek.cm_ready = root->mapper_top__DOT__cm_ready;
    peek.cm_flow = root->mapper_top__DOT__cm_flow;
    peek.gr_valid = root->mapper_top__DOT__gr_valid;
    peek.gr_ready = root->mapper_top__DOT__gr_ready;
    peek.gr_flow = root->mapper_top__DOT__gr_flow;
    peek.gr_deadline = root->mapper_top__DOT__gr_deadline;
    peek.hd_valid = root->mapper_top__DOT__hd_valid;
    peek.hd_flow = root->mapper_top__DOT__hd_flow;
    peek.hd_release = root->mapper_top__DOT__hd_release;
    peek.hd_deadline = root->mapper_top__DOT__hd_deadline;
    peek.hd_length = root->mapper_top__DOT__hd_length;
    peek.hd_remove = root->mapper_top__DOT__hd_remove;
    peek.qw_valid = root->mapper_top__DOT__qw_valid;
    peek.qw_ready = root->mapper_top__DOT__qw_ready;
    peek.qw_first = root->mapper_top__DOT__qw_first;
    peek.qw_flow = root->mapper_top__DOT__qw_flow;
    peek.qw_data = root->mapper_top__DOT__qw_data;
    peek.df_valid = root->mapper_top__DOT__df_valid;
    peek.df_ready = root->mapper_top__DOT__df_ready;
    peek.df_flow = root->mapper_top__DOT__df_flow;
    peek.df_bad = root->mapper_top__DOT__df_bad;
}

void Bench::core_edge()
{
    const Peek& peek = before_;

    // A reset_n pulse restarts the card's time from zero. The bench's count
    // moves on to the next multiple of 2^32, so that its low 32 bits stay
    // the card's time, and the case's times run on across the pulse.
    if (pin_rebase_ && cycle_valid_ && int32_t(peek.now - uint32_t(cycle_)) < 0) {
        const uint64_t restart = (((cycle_ >> 32) + 1) << 32) | peek.now;
        traffic_start_ += restart - 1 - cycle_;
        cycle_ = restart - 1;
        pin_rebase_ = false;
    }

    const uint64_t cycle = cycle_valid_
        ? uint64_t(int64_t(cycle_) + int32_t(peek.now - uint32_t(cycle_)))
        : peek.now;
    cycle_ = std::max(cycle_, cycle);
    cycle_valid_ = true;

    scoreboard_->ingress_tick(time_);

    // Interfaces of the cycle that just ended
    if (peek.rst_core_n) {
        if (peek.adm_valid && peek.adm_ready)
            scoreboard_->admission_request(cycle, peek.adm_flow, peek.adm_length, peek.adm_port);
        if (peek.adm_done)
            scoreboard_->admission_done(cycle, peek.adm_time, peek.adm_cause, peek.adm_addr,
                                        peek.adm_base, peek.adm_last);
        if (peek.cm_valid && peek.cm_ready)
            scoreboard_->commit(cycle, peek.cm_flow);
        if (peek.gr_valid && peek.gr_ready)
            scoreboard_->grant(cycle, peek.gr_flow, peek.gr_deadline);
        if (peek.hd_valid)
            scoreboard_->head(cycle, peek.hd_flow, peek.hd_release, peek.hd_deadline,
                              peek.hd_length, peek.hd_remove != 0);
        if (peek.df_valid && peek.df_ready && peek.df_bad)
            scoreboard_->head(cycle, peek.df_flow, 0, 0, 0, true);
        if (peek.pw_ready && peek.pw_boundary && peek.pw_word != 0)
            scoreboard_->header_taken(cycle, peek.pw_word);
        if (peek.qw_valid && peek.qw_ready) {
            if (peek.qw_first) {
                write_beat_ = 1;
                write_flow_ = peek.qw_flow;
                write_first_ = peek.qw_data;
            } else if (write_beat_ == 1) {
                write_beat_ = 0;
                scoreboard_->frame_write(cycle, write_flow_, write_first_, peek.qw_data);
            }
        }
    }

    // Resets of single domains
    for (int port = 0; port < 4; ++port) {
        const int was = (last_rst_rx_ >> port) & 1;
        const int is = (peek.rst_rx_n >> port) & 1;
        if (was && !is && traffic_started_) {
            scoreboard_->receiver_reset(port, time_);
            resets_seen_ += 1;
        }
        if (!was && is && configured_)
            phys_[size_t(port)]->start_now();
    }
    last_rst_rx_ = peek.rst_rx_n;

    if (last_rst_core_ && !peek.rst_core_n && configured_) {
        epoch_ += 1;
        hold_changes_.push_back(HoldChange{cycle_, -1, false});
        scoreboard_->core_reset(time_);
        resets_seen_ += 1;
        core_resets_ += 1;
        alarm_due_.push_back(time_ + 100 * kUs);
        configured_ = false;
        reconfigure_ = true;
    }
    if (!last_rst_core_ && peek.rst_core_n && reconfigure_) {
        reconfigure_ = false;
        for (auto& phy : phys_)
            phy->start_now();
        spi_->read(kIdentifier, nullptr);
        after_reset([this]() { start_configuration(); });
    }
    last_rst_core_ = peek.rst_core_n;

    if (!last_rst_sram_ && peek.rst_sram_n && sram_reset_cycle_ != 0)
        scoreboard_->sram_release(cycle_ - sram_reset_cycle_);
    if (last_rst_sram_ && !peek.rst_sram_n && configured_) {
        sram_reset_cycle_ = cycle_;
        scoreboard_->sram_reset(time_);
        resets_seen_ += 1;
    }
    if (last_rst_line_ && !peek.rst_line_rx_n && traffic_started_) {
        resets_seen_ += 1;
        alarm_due_.push_back(time_ + 100 * kUs);
    }
    last_rst_line_ = peek.rst_line_rx_n;
    last_rst_sram_ = peek.rst_sram_n;

    if (peek.line_ok && !last_line_ok_) {
        epoch_ += 1;
        line_up_since_ = time_;
        rdi_due_ = kNoEvent;
        if (line_was_up_)
            scoreboard_->line_loss(line_down_since_ > 40 * kUs ? line_down_since_ - 40 * kUs : 0,
                                   time_ + 40 * kUs);
        line_was_up_ = true;
    }
    if (!peek.line_ok && last_line_ok_) {
        line_falls_.push_back(cycle_);
        line_down_since_ = time_;
        line_alarms_ += 1;
        alarm_due_.clear();
        if (last_rst_core_)
            rdi_due_ = time_ + 24 * kUs;
    }
    last_line_ok_ = peek.line_ok;

    // Every line fault must raise the alarm within 100 us.
    for (uint64_t due : alarm_due_)
        if (time_ > due)
            report_.fail(time_, "no line alarm within 100 us of a line fault");

    // Case events in core cycles after the traffic start
    if (traffic_started_) {
        while (next_timed_ < timed_.size() &&
               timed_[next_timed_].cycle <= cycle_ - traffic_start_) {
            auto action = timed_[next_timed_].action;
            next_timed_ += 1;
            action();
        }
    }
    if ((cycle_ & 255) == 0)
        scoreboard_->flush(cycle_, time_);
}

void Bench::step()
{
    uint64_t next = ref_edge_;
    for (PinModel* model : models_)
        next = std::min(next, model->next_time());
    if (top_->eventsPending())
        next = std::min(next, top_->nextTimeSlot());
    next = std::min(next, pin_release_);
    // A model with an event already due (a host command queued while idle)
    // acts at the current time.
    time_ = std::max(next, time_);
    context_->time(time_);
    drive_reset_pin();

    if (ref_edge_ <= time_) {
        top_->ref_clk = uint8_t(!top_->ref_clk);
        ref_edge_ = time_ + uint64_t(std::llround(20.0 * double(kNs) * (1.0 + ref_ppm_ * 1e-6)));
    }
    for (PinModel* model : models_)
        if (model->next_time() <= time_)
            model->drive(time_, *top_);

    read_peek(last_);
    top_->eval();
    for (PinModel* model : models_)
        model->observe(time_, *top_);

    const auto* root = top_->rootp;
    // A command decided before an SRAM reset may still leave up to the fifth
    // sram_clk edge of the reset, the turnaround dummy write included.
    if (root->mapper_top__DOT__sram_bus_clk && !last_.sram_clk) {
        sram_reset_edges_ = last_.rst_sram_n ? 0 : sram_reset_edges_ + 1;
        sram_launch_in_reset_ = sram_reset_edges_ >= 6;
    }
    if (root->mapper_top__DOT__core_clk && !last_.core_clk) {
        before_ = last_;
        core_edge();
    } else {
        before_.rst_rx_n = last_.rst_rx_n;
        before_.rst_core_n = last_.rst_core_n;
    }
}

// ---------------------------------------------------------------------------
// Register checks, reset_n pulses and timed flow commands
// ---------------------------------------------------------------------------
// done receives the mismatch, or an empty text when the value matches.
void Bench::read_check(const Check& check, std::function<void(const std::string&)> done)
{
    spi_->read(check.address, [this, check, done](uint32_t data, uint64_t time) {
        if (record_)
            std::fprintf(record_, "check %llu %u %u\n", (unsigned long long)(time / kPs),
                         unsigned(check.address), data);
        std::string text;
        if ((data & check.mask) != check.value) {
            char buffer[128];
            std::snprintf(buffer, sizeof(buffer),
                          "register %04x reads %08x, expected %08x under %08x (line %d)",
                          unsigned(check.address), unsigned(data), unsigned(check.value),
                          unsigned(check.mask), check.line);
            text = buffer;
        }
        done(text);
    });
}

// The checks of a core reset run once the host answers and RESET_STATUS
// reads zero, ahead of the configuration. Every mismatch of the set is
// reported in one failure.
void Bench::after_reset(std::function<void()> done)
{
    const auto found = reset_checks_.find(core_resets_);
    if (found == reset_checks_.end()) {
        done();
        return;
    }
    const long reset = core_resets_;
    const std::vector<Check> checks = found->second;
    const uint64_t limit = time_ + kResetWait;
    auto mismatches = std::make_shared<std::string>();
    auto remaining = std::make_shared<size_t>(checks.size());

    auto read_all = [this, reset, checks, mismatches, remaining, done]() {
        for (const Check& check : checks)
            read_check(check, [this, reset, mismatches, remaining, done](const std::string& text) {
                if (!text.empty())
                    *mismatches += (mismatches->empty() ? "" : "; ") + text;
                *remaining -= 1;
                if (*remaining != 0)
                    return;
                if (!mismatches->empty())
                    report_.fail(time_, "after core reset " + std::to_string(reset) + ": " +
                                            *mismatches);
                reset_checks_.erase(reset);
                done();
            });
    };
    auto status = std::make_shared<std::function<void(uint32_t, uint64_t)>>();
    *status = [this, status, limit, read_all](uint32_t value, uint64_t time) {
        if (value == 0) {
            read_all();
        } else if (time < limit) {
            spi_->read(kResetStatus, *status);
        } else {
            char text[96];
            std::snprintf(text, sizeof(text), "RESET_STATUS still reads %08x %llu us after a reset",
                          unsigned(value), (unsigned long long)(kResetWait / kUs));
            report_.fail(time, text);
        }
    };
    auto identity = std::make_shared<std::function<void(uint32_t, uint64_t)>>();
    *identity = [this, identity, status, limit](uint32_t value, uint64_t time) {
        if (value == kIdentity)
            spi_->read(kResetStatus, *status);
        else if (time < limit)
            spi_->read(kIdentifier, *identity);
        else
            report_.fail(time, "the host does not answer after a reset");
    };
    spi_->read(kIdentifier, *identity);
}

// The pulse waits for a free SPI bus, so that no access is cut by it.
void Bench::drive_reset_pin()
{
    if (pin_width_ != 0 && spi_->idle()) {
        top_->reset_n = 0;
        pin_release_ = time_ + pin_width_;
        pin_width_ = 0;
        pin_rebase_ = true;
    }
    if (pin_release_ <= time_) {
        top_->reset_n = 1;
        pin_release_ = kNoEvent;
    }
}

// Timed flow commands run one at a time, because each is paired with the
// FLOW_TIME read after it.
void Bench::queue_command(const Command& command)
{
    commands_.push_back(command);
    if (!command_busy_)
        next_command();
}

void Bench::next_command()
{
    command_busy_ = !commands_.empty();
    if (!command_busy_)
        return;
    const Command command = commands_.front();
    commands_.pop_front();
    flow_command(command.code, command.flow, command.config, [this]() { next_command(); });
}

void Bench::loop_until(const std::function<bool()>& stop, uint64_t limit)
{
    while (!stop() && !report_.failed() && time_ < limit && !context_->gotFinish())
        step();
}

bool Bench::run()
{
    try {
        // Board reset for 1 us, then PLL lock and the core's release
        loop_until([]() { return false; }, 1 * kUs);
        top_->reset_n = 1;
        loop_until([this]() { return last_.rst_core_n != 0; }, 300 * kUs);
        if (!last_.rst_core_n)
            report_.fail(time_, "core never left reset");

        // About twice the SPI time of each flow command and table entry
        uint64_t allowed = 20000 * kUs;
        for (const mapper::HostInput& host : traffic_.hosts)
            allowed += host.time == 0 ? 150 * kUs : 0;
        for (const mapper::ExtraLine& line : traffic_.extra)
            if (line.keyword == "untagged" || line.keyword == "vlan" || line.keyword == "dscp")
                allowed += 30 * kUs;
        start_configuration();
        loop_until([this]() { return configured_; }, time_ + allowed);
        if (!configured_)
            report_.fail(time_, "configuration did not complete");
        start_traffic();

        const uint64_t end = time_ + traffic_.end * kCycle;
        loop_until([]() { return false; }, end);

        uint64_t drain = 200000;
        for (const mapper::ExtraLine& line : traffic_.extra)
            if (line.keyword == "drain")
                drain = uint64_t(std::stoull(line.words.at(0)));
        // The drain test walks every flow, so it is made once per core cycle.
        uint64_t tested = ~uint64_t(0);
        loop_until([this, &tested]() {
            if (tested == cycle_)
                return false;
            tested = cycle_;
            return scoreboard_->drained() && spi_->idle();
        }, time_ + drain * kCycle);
        if (!report_.failed())
            scoreboard_->finish(time_);
        if (!report_.failed())
            check_hold();

        // A check line that was never read fails the case.
        if (!report_.failed() && checks_pending_ != 0)
            report_.fail(time_, std::to_string(checks_pending_) + " check lines with at= never read");
        if (!report_.failed() && !reset_checks_.empty())
            report_.fail(time_, "check lines of core reset " +
                                    std::to_string(reset_checks_.begin()->first) + " never read");

        // The requirements' 50 us, with the deframing delay counted against it
        if (scoreboard_->worst_lateness > 6250)
            report_.fail(time_, "a frame left " +
                                    std::to_string(scoreboard_->worst_lateness / 125) +
                                    " us after its deadline");

        // Registers read over SPI once the card is idle
        auto read_register = [&](uint16_t address, uint32_t* value) {
            bool done = false;
            spi_->read(address, [&](uint32_t data, uint64_t) {
                done = true;
                *value = data;
            });
            const uint64_t limit = time_ + 100 * kUs;
            if (report_.failed()) {
                while (!done && time_ < limit && !context_->gotFinish())
                    step();
            } else {
                loop_until([&]() { return done; }, limit);
            }
            if (!done)
                report_.fail(time_, "register read did not complete");
            return done;
        };
        // A case that has failed still reads and records its registers, for
        // the full-length runs, but they no longer judge it.
        const bool judge = !report_.failed();
        for (const mapper::ExtraLine& line : traffic_.extra) {
            if (line.keyword != "register")
                continue;
            const Options options{line, path_};
            const uint16_t address = uint16_t(options.word(0));
            const uint64_t at_least = options.number("at_least", 0);
            const uint64_t mask = options.number("mask", 0xFFFFFFFF);
            const uint64_t value = options.number("value", 0);
            const bool compare = options.has("value");
            uint32_t data = 0;
            if (!read_register(address, &data))
                break;
            if (record_)
                std::fprintf(record_, "register %llu %u %u\n", (unsigned long long)(time_ / kPs),
                             unsigned(address), data);
            char text[96];
            if (!judge) {
                continue;
            } else if (compare && (data & mask) != value) {
                std::snprintf(text, sizeof(text), "register %04x reads %08x, expected %08llx under %08llx",
                              address, data, (unsigned long long)value, (unsigned long long)mask);
                report_.fail(time_, text);
            } else if (!compare && data < at_least) {
                std::snprintf(text, sizeof(text), "register %04x reads %u, expected at least %llu",
                              address, data, (unsigned long long)at_least);
                report_.fail(time_, text);
            }
        }

        // Every frame received on a port with loss allowed was admitted or
        // counted once, as a cut or lost frame or as unclassified.
        for (const mapper::ExtraLine& line : traffic_.extra) {
            if (line.keyword != "loss" || report_.failed())
                continue;
            const Options options{line, path_};
            const int port = options.word(0);
            const bool account = options.number("account", 1) != 0;
            const uint16_t base = uint16_t(16 * port);
            uint32_t good = 0, cut = 0, unclassified = 0, lost = 0;
            if (!read_register(uint16_t(kGoodFrames + base), &good) ||
                !read_register(uint16_t(kFifoOverflows + base), &cut) ||
                !read_register(uint16_t(kUnclassified + base), &unclassified) ||
                !read_register(uint16_t(kFifoLost + base), &lost))
                break;
            const long received = scoreboard_->received[size_t(port)];
            const long requested = scoreboard_->requested[size_t(port)];
            char text[160];
            std::snprintf(text, sizeof(text), "port %d: %ld received, %ld admitted, %u cut, %u lost",
                          port, received, requested, cut, lost);
            losses_ += std::string("; ") + text + (account ? "" : " (not held to a count)");
            if (account && (received != long(good) + long(cut) + long(lost) ||
                            requested != long(good) - long(unclassified)))
                report_.fail(time_, std::string(text) + ", " + std::to_string(good) +
                                        " good and " + std::to_string(unclassified) +
                                        " unclassified counted");
            else if (lost < options.number("at_least", 0))
                report_.fail(time_, std::string(text) + ", fewer lost than the case needs");
        }

        // No unexpected grant or fill and no lost frame boundary in any case
        const std::vector<std::pair<uint16_t, const char*>> zero_counts = {
            {kStrayGrants, "UNEXPECTED_GRANTS"}, {kStrayFills, "UNEXPECTED_FILLS"},
            {kBoundary, "BOUNDARY_ERRORS of port 0"}, {kBoundary + 16, "BOUNDARY_ERRORS of port 1"},
            {kBoundary + 32, "BOUNDARY_ERRORS of port 2"}, {kBoundary + 48, "BOUNDARY_ERRORS of port 3"}};
        for (const auto& count : zero_counts) {
            uint32_t data = 0;
            if (report_.failed() || !read_register(count.first, &data))
                break;
            if (data != 0)
                report_.fail(time_, std::string(count.second) + " reads " + std::to_string(data));
        }
        if (!framer_->deframer().in_frame())
            report_.fail(time_, "line output not in frame at the end");

        // Line overhead and headers as sent; a core reset restarts both.
        long parity = 0;
        for (long count : framer_->deframer().parity_errors)
            parity += count;
        const mapper::Demapper& capture = framer_->demapper();
        if (core_resets_ == 0 && parity != 0)
            report_.fail(time_, std::to_string(parity) + " BIP-8 errors on the line output");
        if (core_resets_ == 0 && capture.header_errors + capture.length_errors != 0)
            report_.fail(time_, "header errors on the line output");
        if (core_resets_ == 0 && capture.sequence_errors != 0)
            report_.fail(time_, "sequence number gaps on the line output");
        if (!last_.line_ok)
            report_.fail(time_, "line receiver not in frame at the end");
    } catch (const std::exception& error) {
        report_.fail(time_, std::string("harness: ") + error.what());
    }
    if (record_) {
        std::fprintf(record_, "end %llu %s %s\n", (unsigned long long)(time_ / kPs),
                     report_.failed() ? "fail" : "pass",
                     report_.failed() ? report_.first().c_str() : summary().c_str());
        std::fflush(record_);
    }
    return !report_.failed();
}

std::string Bench::summary() const
{
    std::ostringstream text;
    text << scoreboard_->admissions << " admissions, " << scoreboard_->accepted << " accepted, "
         << scoreboard_->line_frames_checked << " line frames, "
         << scoreboard_->drop_frames_checked << " drop frames, " << scoreboard_->heads_checked
         << " heads, " << scoreboard_->stamps_checked << " stamps, "
         << scoreboard_->lost_in_faults << " lost in faults, "
         << sram_->writes << " SRAM writes, " << resets_seen_ << " resets, " << line_alarms_
         << " line alarms, worst lateness "
         << (scoreboard_->worst_lateness == INT64_MIN ? 0.0
                                                      : double(scoreboard_->worst_lateness) / 125.0)
         << " us (" << (scoreboard_->worst_pin_lateness == INT64_MIN
                            ? 0.0
                            : double(scoreboard_->worst_pin_lateness) / 125.0)
         << " us at the line pins), " << double(time_) / double(kUs) << " us";
    if (scoreboard_->waited_for_sram != 0)
        text << ", " << scoreboard_->waited_for_sram << " frames timed from the end of an SRAM reset";
    if (scoreboard_->heads_after_rate_writes != 0)
        text << ", " << scoreboard_->heads_after_rate_writes << " heads after rate writes";
    text << losses_ << hold_summary_;
    return text.str();
}

}  // namespace bench
