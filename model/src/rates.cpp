// ===========================================================================
// rates.cpp : rate steps, time per byte and refill constants
// ===========================================================================
#include "rates.h"

namespace mapper {

uint64_t time_per_byte(int step)
{
    // A queued frame of a flow written to k = 0 is timed at the slowest rate.
    if (step < 1)
        step = 1;

#ifdef PLANT_ERROR_TIME
    return (uint64_t(500) << kTimeFraction) * 100001 / (100000ull * step) + 1;
#else
    return (uint64_t(500) << kTimeFraction) * 100001 / (100000ull * step);
#endif
}

uint64_t refill_increment(int step)
{
    if (step < 1)
        return 0;
    return uint64_t(step) * (4096ull << kLevelFraction) * 99999 / (1000ull * 100000);
}

uint64_t port_fill_per_cycle(int step)
{
    // I(k) spread over the 2,048 cycles of a sweep: 2^-16 / 2^11 = 2^-27 bytes,
    // so 32 units of 2^-32 bytes per unit of I.
    return refill_increment(step) * 32;
}

uint32_t minimum_burst(int step)
{
    const uint64_t unit = uint64_t(1) << kLevelFraction;
    return uint32_t(2 * kMaxLayerOne + (refill_increment(step) + unit - 1) / unit);
}

int recommended_window(int step)
{
    if (step < 1)
        return 4095;
    const int span = step < 250 ? 3012 : 1506;
    return (span + step - 1) / step;
}

uint64_t deadline_increment(int length, int step)
{
    return uint64_t(length + kLayerOneExtra) * time_per_byte(step);
}

}  // namespace mapper
