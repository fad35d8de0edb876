// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Primary model header
//
// This header should be included by all source files instantiating the design.
// The class here is then constructed to instantiate the design.
// See the Verilator manual for examples.

#ifndef VERILATED_VTB_TOP_H_
#define VERILATED_VTB_TOP_H_  // guard

#include "verilated.h"

class Vtb_top__Syms;
class Vtb_top___024root;

// This class is the main interface to the Verilated model
class alignas(VL_CACHE_LINE_BYTES) Vtb_top VL_NOT_FINAL : public VerilatedModel {
  private:
    // Symbol table holding complete model state (owned by this class)
    Vtb_top__Syms* const vlSymsp;

  public:

    // CONSTEXPR CAPABILITIES
    // Verilated with --trace?
    static constexpr bool traceCapable = false;

    // PORTS
    // The application code writes and reads these signals to
    // propagate new values into/out from the Verilated model.
    VL_IN8(&clk,0,0);
    VL_IN8(&rst_n,0,0);
    VL_IN8(&adm_valid,0,0);
    VL_OUT8(&adm_ready,0,0);
    VL_OUT8(&adm_done,0,0);
    VL_OUT8(&adm_cause,1,0);
    VL_IN8(&cm_valid,0,0);
    VL_OUT8(&cm_ready,0,0);
    VL_OUT8(&rr_valid,0,0);
    VL_OUT8(&rr_fetch,0,0);
    VL_IN8(&df_valid,0,0);
    VL_OUT8(&df_ready,0,0);
    VL_IN8(&df_bad,0,0);
    VL_OUT8(&hd_valid,0,0);
    VL_OUT8(&hd_remove,0,0);
    VL_IN8(&gr_valid,0,0);
    VL_OUT8(&gr_ready,0,0);
    VL_OUT8(&st_valid,0,0);
    VL_OUT8(&st_kind,1,0);
    VL_IN8(&bus_addr,7,0);
    VL_IN8(&bus_we,4,3);
    VL_IN8(&bus_re,4,3);
    VL_OUT8(&bus_ack,4,3);
    VL_OUT8(&fse_clearing,0,0);
    VL_OUT8(&stats_clearing,0,0);
    VL_OUT8(&flow_stopped,0,0);
    VL_OUT8(&flow_done,0,0);
    VL_OUT8(&stats_done,0,0);
    VL_IN16(&adm_flow,9,0);
    VL_IN16(&adm_length,10,0);
    VL_IN16(&cm_flow,9,0);
    VL_IN16(&cm_length,10,0);
    VL_OUT16(&rr_flow,9,0);
    VL_OUT16(&rr_length,10,0);
    VL_IN16(&df_flow,9,0);
    VL_IN16(&df_length,10,0);
    VL_OUT16(&hd_flow,9,0);
    VL_OUT16(&hd_length,10,0);
    VL_IN16(&gr_flow,9,0);
    VL_OUT16(&st_flow,9,0);
    VL_OUT16(&st_length,10,0);
    VL_IN(&now,31,0);
    VL_OUT(&adm_addr,19,0);
    VL_OUT(&adm_time,31,0);
    VL_IN(&cm_time,31,0);
    VL_OUT(&rr_addr,19,0);
    VL_OUT(&rr_fetch_addr,19,0);
    VL_IN(&df_time,31,0);
    VL_OUT(&hd_release,31,0);
    VL_OUT(&hd_deadline,31,0);
    VL_IN(&bus_wdata,31,0);
    VL_OUT(&bus_rdata_fse,31,0);
    VL_OUT(&bus_rdata_stats,31,0);
    VL_OUT64(&port_rate,39,0);

    // CELLS
    // Public to allow access to /* verilator public */ items.
    // Otherwise the application code can consider these internals.

    // Root instance pointer to allow access to model internals,
    // including inlined /* verilator public_flat_* */ items.
    Vtb_top___024root* const rootp;

    // CONSTRUCTORS
    /// Construct the model; called by application code
    /// If contextp is null, then the model will use the default global context
    /// If name is "", then makes a wrapper with a
    /// single model invisible with respect to DPI scope names.
    explicit Vtb_top(VerilatedContext* contextp, const char* name = "TOP");
    explicit Vtb_top(const char* name = "TOP");
    /// Destroy the model; called (often implicitly) by application code
    virtual ~Vtb_top();
  private:
    VL_UNCOPYABLE(Vtb_top);  ///< Copying not allowed

  public:
    // API METHODS
    /// Evaluate the model.  Application must call when inputs change.
    void eval() { eval_step(); }
    /// Evaluate when calling multiple units/models per time step.
    void eval_step();
    /// Evaluate at end of a timestep for tracing, when using eval_step().
    /// Application must call after all eval() and before time changes.
    void eval_end_step() {}
    /// Simulation complete, run final blocks.  Application must call on completion.
    void final();
    /// Are there scheduled events to handle?
    bool eventsPending();
    /// Returns time at next time slot. Aborts if !eventsPending()
    uint64_t nextTimeSlot();
    /// Trace signals in the model; called by application code
    void trace(VerilatedTraceBaseC* tfp, int levels, int options = 0) { contextp()->trace(tfp, levels, options); }
    /// Retrieve name of this model instance (as passed to constructor).
    const char* name() const;

    // Abstract methods from VerilatedModel
    const char* hierName() const override final;
    const char* modelName() const override final;
    unsigned threads() const override final;
    /// Prepare for cloning the model at the process level (e.g. fork in Linux)
    /// Release necessary resources. Called before cloning.
    void prepareClone() const;
    /// Re-init after cloning the model at the process level (e.g. fork in Linux)
    /// Re-allocate necessary resources. Called after cloning.
    void atClone() const;
  private:
    // Internal functions - trace registration
    void traceBaseModel(VerilatedTraceBaseC* tfp, int levels, int options);
};

#endif  // guard
