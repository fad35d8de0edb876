// ===========================================================================
// pins.h : time units, pin models and the run report
// ===========================================================================
#ifndef TOP_PINS_H
#define TOP_PINS_H

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "Vmapper_top.h"

namespace bench {

// ---------------------------------------------------------------------------
// Time in femtoseconds, the simulator's precision
// ---------------------------------------------------------------------------
constexpr uint64_t kPs      = 1000;
constexpr uint64_t kNs      = 1000 * kPs;
constexpr uint64_t kUs      = 1000 * kNs;
constexpr uint64_t kCycle   = 8 * kNs;
constexpr uint64_t kNoEvent = ~uint64_t(0);

// ---------------------------------------------------------------------------
// First failure of a run, and notes for the case line
// ---------------------------------------------------------------------------
class Report {
public:
    void fail(uint64_t time, const std::string& text)
    {
        if (failed_)
            return;
        failed_ = true;
        first_ = "at " + std::to_string(time / kNs) + " ns: " + text;
    }
    bool failed() const { return failed_; }
    const std::string& first() const { return first_; }

    void note(const std::string& text) { notes_.push_back(text); }
    const std::vector<std::string>& notes() const { return notes_; }

private:
    bool                     failed_ = false;
    std::string              first_;
    std::vector<std::string> notes_;
};

// ---------------------------------------------------------------------------
// A model on the pins: it drives inputs at its own event times and
// observes outputs after every evaluation.
// ---------------------------------------------------------------------------
class PinModel {
public:
    virtual ~PinModel() = default;
    virtual uint64_t next_time() const = 0;
    virtual void     drive(uint64_t now, Vmapper_top& top) = 0;
    virtual void     observe(uint64_t now, Vmapper_top& top) = 0;
};

}  // namespace bench

#endif
