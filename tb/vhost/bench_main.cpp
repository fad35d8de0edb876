// ===========================================================================
// bench_main.cpp : simulation loop ending on the bench result
// ===========================================================================

#include <cstdio>
#include <memory>

#include "verilated.h"

// written by the build beside the verilated model, names the top class
#include "bench_top.h"

namespace {
bool finished = false;
bool failed   = true;
}

// called once by the bench after it prints its summary
extern "C" void bench_result(int passed, int failures) {
    finished = true;
    failed   = failures != 0 || passed == 0;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->quiet(true);
    const std::unique_ptr<BenchTop> top{new BenchTop{context.get(), "TOP"}};

    while (!finished && !context->gotFinish()) {
        top->eval();
        if (finished || !top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // a bench that stops without its summary has failed
    if (!finished) {
        std::fprintf(stderr, "bench stopped at %llu ps without a result\n",
                     static_cast<unsigned long long>(context->time()));
        return 2;
    }
    return failed ? 1 : 0;
}
