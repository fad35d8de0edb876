// ===========================================================================
// bench.h : one top-level case on the pins of mapper_top
// ===========================================================================
#ifndef TOP_BENCH_H
#define TOP_BENCH_H

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "framer_model.h"
#include "pins.h"
#include "rgmii_phy.h"
#include "scoreboard.h"
#include "spi_host.h"
#include "sram_model.h"
#include "traffic.h"
#include "verilated.h"

namespace bench {

// Internal signals read at each core clock edge, before the edge
struct Peek {
    int      core_clk = 0;
    int      sram_clk = 0;
    uint32_t now = 0;
    int      rst_core_n = 0;
    int      rst_sram_n = 0;
    int      rst_rx_n = 0;
    int      rst_line_rx_n = 0;
    int      line_ok = 0;
    int      adm_valid = 0, adm_ready = 0, adm_flow = 0, adm_length = 0, adm_port = 0;
    int      adm_done = 0, adm_cause = 0;
    uint32_t adm_addr = 0, adm_base = 0, adm_last = 0, adm_time = 0;
    int      cm_valid = 0, cm_ready = 0, cm_flow = 0;
    int      gr_valid = 0, gr_ready = 0, gr_flow = 0;
    uint32_t gr_deadline = 0;
    int      hd_valid = 0, hd_flow = 0, hd_length = 0, hd_remove = 0;
    uint32_t hd_release = 0, hd_deadline = 0;
    int      qw_valid = 0, qw_ready = 0, qw_first = 0, qw_flow = 0;
    int      df_valid = 0, df_ready = 0, df_flow = 0, df_bad = 0;
    uint64_t qw_data = 0;
    int      pw_ready = 0, pw_boundary = 0;
    uint64_t pw_word = 0;
};

// Directory for the per-case record files of the long runs, empty for none
void set_record_directory(const std::string& directory);

class Bench {
public:
    explicit Bench(const std::string& path);
    ~Bench();

    // Runs the case; false on the first failure
    bool run();
    std::string summary() const;
    const Report& report() const { return report_; }

private:
    struct Timed {
        uint64_t              cycle;
        std::function<void()> action;
    };

    void build_stimulus();
    void start_configuration();
    void program_tables();
    void flow_command(int code, int flow, const mapper::FlowConfig& config,
                      std::function<void()> done);
    void poll_reset_status(std::function<void()> done);
    void start_traffic();
    void soft_reset(int bit, uint64_t length);
    void sample_register(uint16_t address, bool clear);
    void write_route(int flow);
    void hold_line(const mapper::DropFrame& frame, uint64_t header, uint64_t header_early,
                   uint64_t last_early);
    void hold_departure(int port, const std::vector<uint8_t>& bytes);
    void check_hold();
    void loop_until(const std::function<bool()>& stop, uint64_t limit);

    // Register checks, reset_n pulses and timed flow commands
    struct Check {
        int      line = 0;
        uint16_t address = 0;
        uint32_t mask = 0;
        uint32_t value = 0;
    };
    struct Command {
        int                code = 0;
        int                flow = 0;
        mapper::FlowConfig config;
    };
    void read_check(const Check& check, std::function<void(const std::string&)> done);
    void after_reset(std::function<void()> done);
    void drive_reset_pin();
    void queue_command(const Command& command);
    void next_command();
    void step();
    void read_peek(Peek& peek) const;
    void core_edge();
    uint64_t cycle_time(uint64_t cycle) const;

    std::string path_;
    mapper::TrafficCase traffic_;
    Report report_;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vmapper_top> top_;
    uint64_t time_ = 0;

    std::vector<std::unique_ptr<RgmiiPhy>> phys_;
    std::unique_ptr<SramModel>   sram_;
    std::unique_ptr<FramerModel> framer_;
    std::unique_ptr<SpiHost>     spi_;
    std::unique_ptr<Scoreboard>  scoreboard_;
    std::vector<PinModel*>       models_;

    // Reference clock and board reset
    uint64_t ref_edge_ = 0;
    double   ref_ppm_ = 0.0;

    // Core time and the peeks of the cycle before the edge
    Peek     before_;
    Peek     last_;
    uint64_t cycle_ = 0;
    bool     cycle_valid_ = false;
    uint64_t traffic_start_ = 0;
    bool     configured_ = false;
    bool     traffic_started_ = false;
    std::vector<Timed> timed_;
    size_t   next_timed_ = 0;
    bool     reconfigure_ = false;

    // Reset and line fault tracking
    uint32_t soft_bits_ = 0;
    uint64_t sram_reset_cycle_ = 0;
    int      last_rst_rx_ = 0xF;
    int      last_rst_line_ = 1;
    int      last_rst_core_ = 1;
    int      last_rst_sram_ = 1;
    int      last_line_ok_ = 0;
    uint64_t line_down_since_ = 0;
    bool     line_was_up_ = false;
    bool     sram_launch_in_reset_ = false;
    int      sram_reset_edges_ = 0;
    long     resets_seen_ = 0;
    long     core_resets_ = 0;
    uint64_t line_up_since_ = 0;
    uint64_t rdi_due_ = kNoEvent;
    long     rdi_frames_ = 0;
    int      write_beat_ = 0;
    int      write_flow_ = 0;
    uint64_t write_first_ = 0;
    long     line_alarms_ = 0;
    std::vector<uint64_t> alarm_due_;

    // Checks read after the core reset of the given number, before the
    // configuration is written again
    std::map<long, std::vector<Check>> reset_checks_;
    long     checks_pending_ = 0;
    uint64_t pin_width_ = 0;
    uint64_t pin_release_ = kNoEvent;
    bool     pin_rebase_ = false;
    std::deque<Command> commands_;
    bool     command_busy_ = false;

    // Record file of the long runs
    std::FILE* record_ = nullptr;

    // Held flows: the hold bit of every flow and its changes, the routes
    // written with it, and each frame of a held flow from its header on the
    // line pins to its start at the egress pins, all in core cycles
    struct HoldChange {
        uint64_t cycle;
        int      flow;
        bool     value;
    };
    struct HeldFrame {
        int      flow = 0;
        int      port = 0;
        int      length = 0;
        int      stamp = 0;
        uint64_t header = 0;
        uint64_t last = 0;
        uint64_t start = 0;
        uint64_t gap = 0;
        long     before = -1;
        uint64_t before_start = 0;
        int      epoch = 0;
        bool     held = false;
        bool     known = true;
        bool     left = false;
    };
    std::vector<bool>                     hold_;
    std::vector<bool>                     strict_;
    std::vector<std::pair<bool, int>>     route_;
    std::vector<HoldChange>               hold_changes_;
    uint32_t                              hold_delay_ = 6500;
    bool                                  hold_delay_written_ = false;
    bool                                  hold_judged_ = true;
    std::vector<HeldFrame>                held_frames_;
    std::map<uint64_t, std::deque<size_t>> held_by_bytes_;
    std::map<uint64_t, std::deque<HeldFrame>> early_departures_;
    std::vector<uint64_t>                 port_end_ = std::vector<uint64_t>(4, 0);
    std::vector<long>                     port_frame_ = std::vector<long>(4, -1);
    std::vector<uint64_t>                 port_start_ = std::vector<uint64_t>(4, 0);
    std::vector<uint64_t>                 line_falls_;
    int                                   epoch_ = 0;
    std::string                           hold_summary_;

    // Receive loss accounting of the ports with loss allowed, for the summary
    std::string losses_;
};

}  // namespace bench

#endif
