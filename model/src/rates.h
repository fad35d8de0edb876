// ===========================================================================
// rates.h : rate steps, time per byte and refill constants
// ===========================================================================
#ifndef MAPPER_MODEL_RATES_H
#define MAPPER_MODEL_RATES_H

#include <cstddef>
#include <cstdint>

namespace mapper {

// ---------------------------------------------------------------------------
// Fixed figures of the format
// ---------------------------------------------------------------------------
constexpr int      kFlows            = 1024;
constexpr int      kPorts            = 4;
constexpr int      kMaxStep          = 500;
constexpr int      kSweepCycles      = 2048;
constexpr int      kLevelFraction    = 16;
constexpr int      kTimeFraction     = 20;
constexpr int      kGranuleShift     = 8;
constexpr int      kMinLength        = 64;
constexpr int      kMaxLength        = 1522;
constexpr int      kLayerOneExtra    = 20;
constexpr int      kMaxLayerOne      = kMaxLength + kLayerOneExtra;
constexpr int      kPortBucketBytes  = kMaxLayerOne;
constexpr int      kPortBucketShift  = 32;
constexpr uint64_t kCoreHz           = 125000000;
constexpr uint64_t kWindowCycles     = 12500000;
constexpr uint32_t kStaleLimit       = 1u << 30;

// Time per byte T(k) in 2^-20 core cycles, rounded down.
uint64_t time_per_byte(int step);

// Bucket increment I(k) per sweep in 2^-16 bytes.
uint64_t refill_increment(int step);

// Port bucket fill per core cycle in 2^-32 bytes, the same rate as I(k).
uint64_t port_fill_per_cycle(int step);

// Smallest burst accepted for a rate step, in bytes.
uint32_t minimum_burst(int step);

// Release window in units of 256 cycles recommended for a rate step
int recommended_window(int step);

// Product P = (L + 20) x T(k) in 2^-20 cycles.
uint64_t deadline_increment(int length, int step);

// Payload words of an encapsulated frame, header included.
inline int encapsulated_words(int length) { return 1 + (length + 7) / 8; }

// SRAM words of a stored frame, descriptor included.
inline int stored_words(int length) { return 1 + (length + 7) / 8; }

}  // namespace mapper

#endif
