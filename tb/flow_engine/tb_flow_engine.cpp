// ===========================================================================
// tb_flow_engine.cpp : case replay bench of the flow state engine
// ===========================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "verilated.h"

namespace {

bool trace = false;

// ---------------------------------------------------------------------------
// Case file
// ---------------------------------------------------------------------------

struct Fields {
    std::map<std::string, std::string> values;
    bool has(const std::string& key) const { return values.count(key) != 0; }
    long num(const std::string& key) const { return std::stol(values.at(key), nullptr, 0); }
};

struct Expect {
    std::string kind;    // hd, rr, st, stopped, adm, host
    int flow = 0;
    Fields fields;
    int line = 0;
    int command = -1;    // host command of the step, for release=cmd
};

struct Step {
    long cycle = 0;
    std::string op;
    int flow = 0;
    Fields args;
    std::vector<Expect> expects;
    int line = 0;
};

[[noreturn]] void fail(const std::string& where, const std::string& what) {
    std::fprintf(stderr, "FAIL %s: %s\n", where.c_str(), what.c_str());
    std::exit(1);
}

Fields parse_fields(std::istringstream& in, std::string& next) {
    Fields fields;
    while (in >> next) {
        size_t eq = next.find('=');
        if (eq == std::string::npos)
            return fields;
        fields.values[next.substr(0, eq)] = next.substr(eq + 1);
        next.clear();
    }
    next.clear();
    return fields;
}

std::vector<Step> read_case(const std::string& path) {
    std::ifstream file(path);
    if (!file)
        fail(path, "cannot open");
    std::vector<Step> steps;
    std::string text;
    int number = 0;
    const std::vector<std::string> ops = {"config", "rate", "clear", "read", "stats",
                                          "counters", "adm", "cm", "df", "gr", "wait"};
    while (std::getline(file, text)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text = text.substr(0, hash);
        std::istringstream in(text);
        Step step;
        step.line = number;
        if (!(in >> step.cycle))
            continue;
        if (!(in >> step.op))
            fail(where, "missing operation");
        bool known = false;
        for (const auto& op : ops)
            known |= op == step.op;
        if (!known)
            fail(where, "unknown operation " + step.op);
        if (step.op != "wait" && step.op != "counters" && !(in >> step.flow))
            fail(where, "missing flow");
        std::string next;
        step.args = parse_fields(in, next);
        if (step.op == "df" && next == "bad") {
            step.args.values["bad"] = "1";
            step.args = parse_fields(in, next);
            step.args.values["bad"] = "1";
        }
        if (next != "->")
            fail(where, "expected '->', found '" + next + "'");
        // outcomes: events start with a keyword, other words are fields of
        // the operation's own result
        Expect own;
        own.kind = step.op == "adm" ? "adm" : "host";
        own.flow = step.flow;
        own.line = number;
        std::string word;
        Expect* current = &own;
        std::vector<Expect> events;
        while (in >> word) {
            if (word == "-")
                continue;
            if (word == "hd" || word == "rr" || word == "st" || word == "stopped") {
                events.push_back(Expect{word, step.flow, Fields{}, number});
                current = &events.back();
                continue;
            }
            size_t eq = word.find('=');
            if (eq == std::string::npos) {
                if (word == "done") {
                    current->fields.values["done"] = "1";
                    continue;
                }
                fail(where, "cannot parse outcome '" + word + "'");
            }
            current->fields.values[word.substr(0, eq)] = word.substr(eq + 1);
        }
        if (step.op == "adm" && !own.fields.has("cause"))
            fail(where, "admission without an expected cause");
        if (own.kind == "adm" || !own.fields.values.empty())
            step.expects.push_back(own);
        for (const auto& e : events)
            step.expects.push_back(e);
        steps.push_back(step);
    }
    if (steps.empty())
        fail(path, "no steps");
    return steps;
}

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------

struct Request {
    long cycle;
    int flow;
    Fields args;
    std::string where;
};

// Each case starts from reset. A request is presented from its cycle on
// (counted from the end of the reset sweep) until the engine takes it. Head
// and read request outputs are checked strictly: every one must match an
// expected event of its flow, in order, and every expected event must appear
// before the case ends. Admission results are checked in order. Statistics
// events and stop pulses are checked only where a case lists them.
class Bench {
  public:
    explicit Bench(const std::string& name) : name_(name), top_(new Vtb_top) {}

    void reset() {
        top_->rst_n = 0;
        for (int i = 0; i < 4; ++i)
            tick();
        top_->rst_n = 1;
        while (top_->fse_clearing || top_->stats_clearing)
            tick();
        start_ = cycle_;
    }

    long cycle() const { return cycle_ - start_; }

    void run(const std::vector<Step>& steps) {
        int commands = 0;
        for (const auto& step : steps) {
            std::string where = name_ + ":" + std::to_string(step.line);
            Request request{step.cycle, step.flow, step.args, where};
            bool host = step.op != "adm" && step.op != "cm" && step.op != "df" &&
                        step.op != "gr" && step.op != "wait";
            for (auto e : step.expects) {
                if (host)
                    e.command = commands;
                if (e.kind == "adm")
                    adm_results_.push_back(e);
                else if (e.kind == "hd")
                    heads_[e.flow].push_back(e);
                else if (e.kind == "rr")
                    reads_[e.flow].push_back(e);
                else if (e.kind == "st")
                    stats_[e.flow].push_back(e);
                else if (e.kind == "stopped")
                    stops_.push_back(e);
            }
            if (step.op == "adm") adm_.push_back(request);
            else if (step.op == "cm") cm_.push_back(request);
            else if (step.op == "df") df_.push_back(request);
            else if (step.op == "gr") gr_.push_back(request);
            else if (step.op != "wait") {
                Expect own;
                for (const auto& e : step.expects)
                    if (e.kind == "host")
                        own = e;
                host_.push_back(HostStep{step.op, request, own, commands});
            }
            if (host)
                ++commands;
        }
        long last = 0;
        for (const auto& step : steps)
            last = std::max(last, step.cycle);
        while (cycle() < last || busy())
            step_cycle();
        for (int i = 0; i < 300; ++i)
            step_cycle();
        check_done();
    }

  private:
    struct HostStep {
        std::string op;
        Request request;
        Expect expect;
        int index;
    };

    // a head release to be compared with the FLOW_TIME of its command
    struct Release {
        std::string where;
        int command;
        long offset;
        uint32_t got;
    };

    std::string name_;
    std::unique_ptr<Vtb_top> top_;
    uint64_t cycle_ = 0;
    uint64_t start_ = 0;
    uint32_t now_ = 0;

    std::deque<Request> adm_, cm_, df_, gr_;
    std::deque<HostStep> host_;
    std::deque<Expect> adm_results_;
    std::map<int, std::deque<Expect>> heads_, reads_, stats_;
    std::deque<Expect> stops_;
    std::map<int, uint32_t> flow_time_;
    std::vector<Release> releases_;

    long last_level_ = -1;
    long unexpected_events_ = 0;
    long grants_counted_ = 0;
    long fills_counted_ = 0;

    bool busy() const {
        return !adm_.empty() || !cm_.empty() || !df_.empty() || !gr_.empty() || !host_.empty();
    }

    void tick() {
        top_->clk = 0;
        top_->now = now_;
        top_->eval();
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        ++now_;
    }

    uint32_t bus(int block, int address, bool write, uint32_t data = 0) {
        top_->clk = 0;
        top_->bus_addr = address;
        top_->bus_wdata = data;
        top_->bus_we = write ? (1u << (block - 3)) : 0;
        top_->bus_re = write ? 0 : (1u << (block - 3));
        cycle_step();
        top_->bus_we = 0;
        top_->bus_re = 0;
        for (int i = 0; i < 64; ++i) {
            if (top_->bus_ack & (1u << (block - 3)))
                return block == 3 ? top_->bus_rdata_fse : top_->bus_rdata_stats;
            cycle_step();
        }
        fail(name_, "register access without an acknowledge");
    }

    // one cycle with the data path requests, used by every bus access too
    void cycle_step() {
        top_->clk = 0;
        top_->now = now_;

        top_->adm_valid = 0;
        top_->cm_valid = 0;
        top_->df_valid = 0;
        top_->gr_valid = 0;
        Request* adm = pending(adm_);
        Request* cm = pending(cm_);
        Request* df = pending(df_);
        Request* gr = pending(gr_);
        if (adm) {
            top_->adm_valid = 1;
            top_->adm_flow = adm->flow;
            top_->adm_length = adm->args.num("L");
        }
        if (cm) {
            top_->cm_valid = 1;
            top_->cm_flow = cm->flow;
            top_->cm_length = cm->args.num("L");
            top_->cm_time = cm->args.has("A") ? cm->args.num("A") : 0;
        }
        if (df) {
            bool bad = df->args.has("bad");
            top_->df_valid = 1;
            top_->df_flow = df->flow;
            top_->df_length = bad ? 0 : df->args.num("L");
            top_->df_time = (!bad && df->args.has("A")) ? df->args.num("A") : 0;
            top_->df_bad = bad;
        }
        if (gr) {
            top_->gr_valid = 1;
            top_->gr_flow = gr->flow;
        }
        top_->eval();

        bool took_adm = adm && top_->adm_ready;
        bool took_cm = cm && top_->cm_ready;
        bool took_df = df && top_->df_ready;
        bool took_gr = gr && top_->gr_ready;
        observe();

        top_->clk = 1;
        top_->eval();
        ++cycle_;
        ++now_;

        if (took_adm) { log("adm", adm_.front()); adm_.pop_front(); }
        if (took_cm) { log("cm", cm_.front()); cm_.pop_front(); }
        if (took_df) { log("df", df_.front()); df_.pop_front(); }
        if (took_gr) { log("gr", gr_.front()); gr_.pop_front(); }
    }

    Request* pending(std::deque<Request>& queue) {
        if (queue.empty() || queue.front().cycle > cycle())
            return nullptr;
        return &queue.front();
    }

    void log(const char* what, const Request& request) {
        if (trace)
            std::printf("%6ld now=%-6u take %-3s flow %d\n", cycle(), now_ - 1, what, request.flow);
    }

    void step_cycle() {
        if (!host_.empty() && host_.front().request.cycle <= cycle()) {
            run_host(host_.front());
            host_.pop_front();
            return;
        }
        cycle_step();
    }

    // outputs registered in the flow engine are valid for the whole cycle
    void observe() {
        if (top_->hd_valid) {
            int flow = top_->hd_flow;
            if (trace)
                std::printf("%6ld now=%-6u hd  flow %d L=%d release=%u deadline=%u span=%u\n",
                            cycle(), now_, flow, top_->hd_length, top_->hd_release,
                            top_->hd_deadline, top_->hd_deadline - top_->hd_release);
            auto& queue = heads_[flow];
            if (queue.empty())
                fail(name_, "unexpected head for flow " + std::to_string(flow) +
                            " at cycle " + std::to_string(cycle()));
            Expect e = queue.front();
            queue.pop_front();
            std::string where = name_ + ":" + std::to_string(e.line);
            check(where, "hd L", e.fields, "L", top_->hd_length);
            if (e.fields.has("span")) {
                std::string span = e.fields.values.at("span");
                size_t dots = span.find("..");
                long low = std::stol(span.substr(0, dots));
                long high = dots == std::string::npos ? low : std::stol(span.substr(dots + 2));
                long got = static_cast<uint32_t>(top_->hd_deadline - top_->hd_release);
                if (got < low || got > high)
                    fail(where, "head span " + std::to_string(got) + ", expected " + span);
            }
            if (e.fields.has("release")) {
                std::string text = e.fields.values.at("release");
                if (text.compare(0, 3, "cmd") != 0 || e.command < 0)
                    fail(where, "release expected as cmd or cmd+N of a host step");
                long offset = text.size() > 3 ? std::stol(text.substr(3)) : 0;
                releases_.push_back(Release{where, e.command, offset, top_->hd_release});
            }
        }
        if (top_->hd_remove && top_->hd_valid)
            fail(name_, "head remove");
        if (top_->rr_valid) {
            int flow = top_->rr_flow;
            if (trace)
                std::printf("%6ld now=%-6u rr  flow %d L=%d addr=%u fetch=%d faddr=%u\n",
                            cycle(), now_, flow, top_->rr_length, top_->rr_addr, top_->rr_fetch,
                            top_->rr_fetch_addr);
            auto& queue = reads_[flow];
            if (queue.empty())
                fail(name_, "unexpected read request for flow " + std::to_string(flow) +
                            " at cycle " + std::to_string(cycle()));
            Expect e = queue.front();
            queue.pop_front();
            std::string where = name_ + ":" + std::to_string(e.line);
            check(where, "rr L", e.fields, "L", top_->rr_length);
            if (top_->rr_length != 0)
                check(where, "rr addr", e.fields, "addr", top_->rr_addr);
            check(where, "rr fetch", e.fields, "fetch", top_->rr_fetch);
            if (top_->rr_fetch)
                check(where, "rr faddr", e.fields, "faddr", top_->rr_fetch_addr);
        }
        if (top_->adm_done) {
            if (trace)
                std::printf("%6ld now=%-6u adm cause=%d addr=%u time=%u\n", cycle(), now_,
                            top_->adm_cause, top_->adm_addr, top_->adm_time);
            if (adm_results_.empty())
                fail(name_, "unexpected admission result");
            Expect e = adm_results_.front();
            adm_results_.pop_front();
            std::string where = name_ + ":" + std::to_string(e.line);
            check(where, "adm cause", e.fields, "cause", top_->adm_cause);
            if (top_->adm_cause == 0)
                check(where, "adm addr", e.fields, "addr", top_->adm_addr);
        }
        if (top_->st_valid) {
            int flow = top_->st_flow;
            if (trace)
                std::printf("%6ld now=%-6u st  flow %d kind=%d count=%d\n", cycle(), now_, flow,
                            top_->st_kind, top_->st_length);
            auto& queue = stats_[flow];
            if (!queue.empty() && queue.front().fields.num("kind") == top_->st_kind) {
                Expect e = queue.front();
                queue.pop_front();
                check(name_ + ":" + std::to_string(e.line), "st count", e.fields, "count",
                      top_->st_length);
            }
        }
        if (top_->unexpected)
            ++unexpected_events_;
        if (top_->flow_stopped) {
            if (trace)
                std::printf("%6ld now=%-6u stopped\n", cycle(), now_);
            if (!stops_.empty())
                stops_.pop_front();
        }
    }

    void check(const std::string& where, const std::string& what, const Fields& fields,
               const std::string& key, long got) {
        if (!fields.has(key))
            return;
        long want = fields.num(key);
        if (got != want)
            fail(where, what + " " + std::to_string(got) + ", expected " + std::to_string(want));
    }

    void run_host(const HostStep& step) {
        const Request& r = step.request;
        const Fields& want = step.expect.fields;
        std::string where = r.where;
        if (trace)
            std::printf("%6ld now=%-6u host %s flow %d\n", cycle(), now_, step.op.c_str(), r.flow);

        // The two counters, and one interrupt event for each count
        if (step.op == "counters") {
            uint32_t grants = bus(3, 0x25, false);
            uint32_t fills = bus(3, 0x26, false);
            check(where, "unexpected grants", want, "grants", grants);
            check(where, "unexpected fills", want, "fills", fills);
            if (unexpected_events_ != long(grants) + long(fills))
                fail(where, std::to_string(unexpected_events_) + " unexpected events for " +
                            std::to_string(grants + fills) + " counts");
            grants_counted_ = grants;
            fills_counted_ = fills;
            return;
        }

        if (step.op == "stats") {
            bus(4, 0x00, true, r.flow);
            bus(4, 0x01, true, 1);
            wait_done(4, where);
            const char* names[] = {"conform", "conform_bytes", "", "policed", "policed_bytes", "",
                                   "buffer", "discarded"};
            for (int i = 0; i < 8; ++i) {
                uint32_t value = bus(4, 0x04 + i, false);
                if (names[i][0])
                    check(where, names[i], want, names[i], value);
            }
            return;
        }

        bus(3, 0x00, true, r.flow);
        int command = step.op == "read" ? 1 : step.op == "config" ? 2 : step.op == "rate" ? 3 : 4;
        if (step.op == "config" || step.op == "rate") {
            uint32_t config0 = (r.args.has("k") ? r.args.num("k") : 0) |
                               ((r.args.has("port") ? r.args.num("port") : 0) << 16) |
                               ((r.args.has("enable") ? r.args.num("enable") : 0) << 31);
            bus(3, 0x04, true, config0);
            if (step.op == "config") {
                bus(3, 0x05, true, r.args.num("burst"));
                bus(3, 0x06, true, r.args.num("window"));
                bus(3, 0x07, true, r.args.num("base") | (r.args.num("size") << 16));
            }
        }
        bus(3, 0x01, true, command);
        uint32_t status = wait_done(3, where);
        flow_time_[step.index] = bus(3, 0x03, false);
        if (trace)
            std::printf("%6ld        command %d flow %d issued at now=%u\n", cycle(), command, r.flow,
                        flow_time_[step.index]);
        bool refused = status & 4;
        int cause = (status >> 4) & 7;
        if (want.has("refused")) {
            if (!refused || cause != want.num("refused"))
                fail(where, "command status " + std::to_string(status) + ", expected refused=" +
                            want.values.at("refused"));
        } else if (refused) {
            fail(where, "command refused with cause " + std::to_string(cause));
        }
        if (step.op != "read")
            return;

        uint32_t state0 = bus(3, 0x08, false);
        uint32_t level_lo = bus(3, 0x09, false);
        uint32_t level_hi = bus(3, 0x0A, false);
        uint32_t queue = bus(3, 0x0E, false);
        uint32_t used = bus(3, 0x0F, false);
        uint32_t config0 = bus(3, 0x04, false);
        uint32_t burst = bus(3, 0x05, false);
        long level = (static_cast<long>(level_hi) << 32) | level_lo;
        if (trace)
            std::printf("%6ld        read flow %d state0=%08x level=%ld frames=%u pending=%u used=%u\n",
                        cycle(), r.flow, state0, level, queue & 0xFFFF, queue >> 16, used);
        check(where, "stopped", want, "stopped", state0 & 1);
        check(where, "head", want, "head", (state0 >> 4) & 3);
        check(where, "cache", want, "cache", (state0 >> 28) & 3);
        check(where, "frames", want, "frames", queue & 0xFFFF);
        check(where, "pending", want, "pending", queue >> 16);
        check(where, "used", want, "used", used);
        check(where, "k", want, "k", config0 & 0x1FF);
        check(where, "burst", want, "burst", burst);
        if (want.has("level")) {
            std::string text = want.values.at("level");
            long expected = text == "same" ? last_level_
                          : text[0] == '+' ? last_level_ + std::stol(text.substr(1))
                          : std::stol(text);
            if (level != expected)
                fail(where, "level " + std::to_string(level) + ", expected " + std::to_string(expected));
        }
        last_level_ = level;
    }

    uint32_t wait_done(int block, const std::string& where) {
        for (int i = 0; i < 200; ++i) {
            uint32_t status = bus(block, 0x02, false);
            if (!(status & 1))
                return status;
        }
        fail(where, "command did not complete");
    }

    void check_done() {
        auto left = [&](const std::map<int, std::deque<Expect>>& queues, const char* what) {
            for (const auto& entry : queues)
                if (!entry.second.empty())
                    fail(name_ + ":" + std::to_string(entry.second.front().line),
                         std::string("expected ") + what + " did not appear");
        };
        left(heads_, "head");
        left(reads_, "read request");
        left(stats_, "statistics event");
        if (!adm_results_.empty())
            fail(name_ + ":" + std::to_string(adm_results_.front().line),
                 "expected admission result did not appear");
        if (!stops_.empty())
            fail(name_ + ":" + std::to_string(stops_.front().line), "expected stop did not appear");

        // no unexpected grant or fill beyond those a case reads back
        uint32_t grants = bus(3, 0x25, false);
        uint32_t fills = bus(3, 0x26, false);
        if (grants != grants_counted_ || fills != fills_counted_ ||
            unexpected_events_ != grants_counted_ + fills_counted_)
            fail(name_, std::to_string(grants) + " unexpected grants and " + std::to_string(fills) +
                        " unexpected fills at the end, " + std::to_string(unexpected_events_) +
                        " events");
        for (const auto& r : releases_) {
            auto found = flow_time_.find(r.command);
            if (found == flow_time_.end())
                fail(r.where, "head release checked against a command that did not run");
            uint32_t want = found->second + static_cast<uint32_t>(r.offset);
            if (r.got != want)
                fail(r.where, "head release " + std::to_string(r.got) + ", expected FLOW_TIME " +
                              std::to_string(found->second) + (r.offset ? " + " + std::to_string(r.offset) : ""));
        }
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    std::vector<std::string> files;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--trace")
            trace = true;
        else if (arg[0] != '+')
            files.push_back(arg);
    }
    if (files.empty()) {
        std::fprintf(stderr, "usage: tb_flow_engine [--trace] CASE_FILE...\n");
        return 2;
    }
    for (const auto& file : files) {
        std::vector<Step> steps = read_case(file);
        std::string name = file.substr(file.find_last_of('/') + 1);
        Bench bench(name);
        bench.reset();
        bench.run(steps);
        std::printf("pass %s (%zu steps)\n", name.c_str(), steps.size());
    }
    return 0;
}
