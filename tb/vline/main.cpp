// ===========================================================================
// main.cpp : bench selection
// ===========================================================================
#include <cstdio>
#include <cstdlib>
#include <string>

#include "benches.h"
#include "verilated.h"

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s tx|rx|demapper|stamp [seed]\n", argv[0]);
        return 2;
    }
    const std::string bench = argv[1];
    const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
    if (bench == "tx")
        return vline::run_tx_bench(seed);
    if (bench == "rx")
        return vline::run_rx_bench(seed);
    if (bench == "demapper")
        return vline::run_demapper_bench(seed);
    if (bench == "stamp")
        return vline::run_stamp_bench(seed);
    std::fprintf(stderr, "unknown bench %s\n", bench.c_str());
    return 2;
}
