// ===========================================================================
// lockstep.cpp : RTL and netlist of mapper_top in lockstep
// ===========================================================================
#include "Vmapper_top.h"

#include <algorithm>
#include <cstdio>
#include <stdexcept>
#include <string>

#include "netlist_ports.h"

Vmapper_top::Vmapper_top(VerilatedContext* context, const char* name)
    : Vrtl_top(context, name), netlist_(std::make_unique<Vnetlist>(context, "netlist"))
{
}

// The count shows that the netlist ran beside the RTL.
Vmapper_top::~Vmapper_top()
{
    std::fprintf(stderr, "lockstep: %llu evaluations with every output equal to the RTL\n",
                 (unsigned long long)evaluations);
}

void Vmapper_top::eval()
{
    Vrtl_top::eval();
    netlist_copy_inputs(*this, *netlist_);
    netlist_->eval();

    const std::string differ = netlist_compare(*this, *netlist_);
    evaluations += differ.empty();
    if (!differ.empty())
        throw std::runtime_error("netlist output differs from the RTL at " +
                                 std::to_string(contextp()->time() / 1000000) + " ns:" + differ);
}

bool Vmapper_top::eventsPending()
{
    return Vrtl_top::eventsPending() || netlist_->eventsPending();
}

uint64_t Vmapper_top::nextTimeSlot()
{
    uint64_t next = ~uint64_t(0);
    if (Vrtl_top::eventsPending())
        next = Vrtl_top::nextTimeSlot();
    if (netlist_->eventsPending())
        next = std::min(next, netlist_->nextTimeSlot());
    return next;
}

void Vmapper_top::final()
{
    Vrtl_top::final();
    netlist_->final();
}
