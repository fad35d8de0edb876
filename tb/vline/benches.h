// ===========================================================================
// benches.h : entry points of the three benches
// ===========================================================================
#ifndef VLINE_BENCHES_H
#define VLINE_BENCHES_H

#include <cstdint>

namespace vline {

int run_tx_bench(uint64_t seed);
int run_rx_bench(uint64_t seed);
int run_demapper_bench(uint64_t seed);
int run_stamp_bench(uint64_t seed);

}  // namespace vline

#endif
