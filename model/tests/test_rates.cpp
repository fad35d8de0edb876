// ===========================================================================
// test_rates.cpp : time per byte, increments and refill rates
// ===========================================================================
#include <cstdint>
#include <sstream>

#include "check.h"
#include "rates.h"

using namespace mapper;

namespace {

// Exact non-negative rational on 128-bit integers
struct Rational {
    __int128 numerator;
    __int128 denominator;
};

__int128 gcd(__int128 a, __int128 b)
{
    while (b != 0) {
        const __int128 rest = a % b;
        a = b;
        b = rest;
    }
    return a;
}

Rational make(__int128 numerator, __int128 denominator)
{
    const __int128 divisor = gcd(numerator, denominator);
    return Rational{numerator / divisor, denominator / divisor};
}

Rational multiply(Rational a, Rational b)
{
    return make(a.numerator * b.numerator, a.denominator * b.denominator);
}

Rational add(Rational a, Rational b)
{
    return make(a.numerator * b.denominator + b.numerator * a.denominator,
                a.denominator * b.denominator);
}

uint64_t floor_of(Rational value)
{
    return uint64_t(value.numerator / value.denominator);
}

// T(k) = floor(2^20 x 500 x (1 + 10^-5) / k), evaluated exactly
uint64_t exact_time_per_byte(int step)
{
    const Rational scale = make(__int128(1) << 20, 1);
    const Rational margin = add(make(1, 1), make(1, 100000));
    return floor_of(multiply(multiply(scale, make(500, step)), margin));
}

}  // namespace

// ---------------------------------------------------------------------------
// Increment (L + 20) x T(k) against exact arithmetic and typed values
// ---------------------------------------------------------------------------
TEST(finding3_increment)
{
    struct Row {
        int      step;
        int      length;
        uint64_t increment;
    };
    // Values from an exact rational evaluation with floor, typed in.
    const Row rows[] = {
        {1, 64, 44040632328ull},   {1, 1522, 808460179164ull},
        {125, 64, 352324980ull},   {125, 1522, 6467679990ull},
        {126, 64, 349528788ull},   {126, 1522, 6416349894ull},
        {499, 64, 88257708ull},    {499, 1522, 1620159354ull},
        {500, 64, 88081224ull},    {500, 1522, 1616919612ull},
    };
    for (const Row& row : rows) {
        const uint64_t exact = uint64_t(row.length + 20) * exact_time_per_byte(row.step);
        std::ostringstream text;
        text << "k=" << row.step << " L=" << row.length << " P=" << deadline_increment(row.length, row.step);
        check::note(text.str());
        CHECK_EQ(exact, row.increment);
        CHECK_EQ(deadline_increment(row.length, row.step), row.increment);
    }
}

TEST(time_per_byte_widths)
{
    CHECK_EQ(time_per_byte(1), uint64_t(524293242));
    CHECK(time_per_byte(1) < (uint64_t(1) << 29));
    CHECK(time_per_byte(1) >= (uint64_t(1) << 28));
    CHECK(time_per_byte(125) >= (uint64_t(1) << 18));
    CHECK(deadline_increment(kMaxLength, 1) < (uint64_t(1) << 40));
    for (int step = 1; step <= kMaxStep; ++step)
        CHECK_EQ(time_per_byte(step), exact_time_per_byte(step));
}

// ---------------------------------------------------------------------------
// Scheduler never slower than the policer, policer never above nominal
// ---------------------------------------------------------------------------
TEST(finding3_scheduler_never_slower)
{
    for (int step = 1; step <= kMaxStep; ++step) {
        // Bytes per cycle: policer I / 2^16 / 2,048, scheduler 2^20 / T.
        // Scheduler at least as fast means T x I <= 2^16 x 2,048 x 2^20.
        const unsigned __int128 product =
            (unsigned __int128)time_per_byte(step) * refill_increment(step);
        const unsigned __int128 limit = (unsigned __int128)1 << (16 + 11 + 20);
        CHECK_MSG(product <= limit, "scheduler slower than policer at k=" + std::to_string(step));

        // Policer at or below k x 2 Mb/s less 10 ppm: I x 10^8 <= k x 2^28 x 99,999.
        const unsigned __int128 policer = (unsigned __int128)refill_increment(step) * 100000000u;
        const unsigned __int128 nominal = (unsigned __int128)step * (1u << 28) * 99999u;
        CHECK_MSG(policer <= nominal, "policer above its rate at k=" + std::to_string(step));
        CHECK_MSG(nominal - policer < (unsigned __int128)100000000u,
                  "policer more than one unit slow at k=" + std::to_string(step));
    }
}

TEST(refill_increments)
{
    CHECK_EQ(refill_increment(0), uint64_t(0));
    CHECK_EQ(refill_increment(1), uint64_t(268432));
    CHECK_EQ(refill_increment(2), uint64_t(536865));
    CHECK_EQ(refill_increment(10), uint64_t(2684327));
    CHECK_EQ(refill_increment(100), uint64_t(26843277));
    CHECK_EQ(refill_increment(250), uint64_t(67108192));
    CHECK_EQ(refill_increment(500), uint64_t(134216385));
    CHECK_EQ(minimum_burst(1), uint32_t(3084 + 5));
    CHECK_EQ(minimum_burst(500), uint32_t(5132));
    CHECK_EQ(recommended_window(1), 3012);
    CHECK_EQ(recommended_window(2), 1506);
    CHECK_EQ(recommended_window(100), 31);
    CHECK_EQ(recommended_window(250), 7);
    CHECK_EQ(recommended_window(500), 4);
    CHECK_EQ(port_fill_per_cycle(500), refill_increment(500) * 32);
}
