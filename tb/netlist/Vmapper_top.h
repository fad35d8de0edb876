// ===========================================================================
// Vmapper_top.h : RTL and netlist of mapper_top in lockstep
// ===========================================================================
// The top-level bench is compiled against this class in place of the
// Verilated header of the same name. The bench drives and reads the RTL
// model as usual, and every evaluation also runs the netlist on the same
// inputs and stops the run at the first output that differs.
#ifndef NETLIST_VMAPPER_TOP_H
#define NETLIST_VMAPPER_TOP_H

#include <cstdint>
#include <memory>

#include "Vnetlist.h"
#include "Vrtl_top.h"

class Vmapper_top : public Vrtl_top {
public:
    Vmapper_top(VerilatedContext* context, const char* name);
    ~Vmapper_top();

    void     eval();
    bool     eventsPending();
    uint64_t nextTimeSlot();
    void     final();

    uint64_t evaluations = 0;

private:
    std::unique_ptr<Vnetlist> netlist_;
};

#endif
