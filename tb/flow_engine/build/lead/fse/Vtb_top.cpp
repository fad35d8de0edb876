// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Model implementation (design independent parts)

#include "Vtb_top__pch.h"

//============================================================
// Constructors

Vtb_top::Vtb_top(VerilatedContext* _vcontextp__, const char* _vcname__)
    : VerilatedModel{*_vcontextp__}
    , vlSymsp{new Vtb_top__Syms(contextp(), _vcname__, this)}
    , clk{vlSymsp->TOP.clk}
    , rst_n{vlSymsp->TOP.rst_n}
    , adm_valid{vlSymsp->TOP.adm_valid}
    , adm_ready{vlSymsp->TOP.adm_ready}
    , adm_done{vlSymsp->TOP.adm_done}
    , adm_cause{vlSymsp->TOP.adm_cause}
    , cm_valid{vlSymsp->TOP.cm_valid}
    , cm_ready{vlSymsp->TOP.cm_ready}
    , rr_valid{vlSymsp->TOP.rr_valid}
    , rr_fetch{vlSymsp->TOP.rr_fetch}
    , df_valid{vlSymsp->TOP.df_valid}
    , df_ready{vlSymsp->TOP.df_ready}
    , df_bad{vlSymsp->TOP.df_bad}
    , hd_valid{vlSymsp->TOP.hd_valid}
    , hd_remove{vlSymsp->TOP.hd_remove}
    , gr_valid{vlSymsp->TOP.gr_valid}
    , gr_ready{vlSymsp->TOP.gr_ready}
    , st_valid{vlSymsp->TOP.st_valid}
    , st_kind{vlSymsp->TOP.st_kind}
    , bus_addr{vlSymsp->TOP.bus_addr}
    , bus_we{vlSymsp->TOP.bus_we}
    , bus_re{vlSymsp->TOP.bus_re}
    , bus_ack{vlSymsp->TOP.bus_ack}
    , fse_clearing{vlSymsp->TOP.fse_clearing}
    , stats_clearing{vlSymsp->TOP.stats_clearing}
    , flow_stopped{vlSymsp->TOP.flow_stopped}
    , flow_done{vlSymsp->TOP.flow_done}
    , stats_done{vlSymsp->TOP.stats_done}
    , adm_flow{vlSymsp->TOP.adm_flow}
    , adm_length{vlSymsp->TOP.adm_length}
    , cm_flow{vlSymsp->TOP.cm_flow}
    , cm_length{vlSymsp->TOP.cm_length}
    , rr_flow{vlSymsp->TOP.rr_flow}
    , rr_length{vlSymsp->TOP.rr_length}
    , df_flow{vlSymsp->TOP.df_flow}
    , df_length{vlSymsp->TOP.df_length}
    , hd_flow{vlSymsp->TOP.hd_flow}
    , hd_length{vlSymsp->TOP.hd_length}
    , gr_flow{vlSymsp->TOP.gr_flow}
    , st_flow{vlSymsp->TOP.st_flow}
    , st_length{vlSymsp->TOP.st_length}
    , now{vlSymsp->TOP.now}
    , adm_addr{vlSymsp->TOP.adm_addr}
    , adm_time{vlSymsp->TOP.adm_time}
    , cm_time{vlSymsp->TOP.cm_time}
    , rr_addr{vlSymsp->TOP.rr_addr}
    , rr_fetch_addr{vlSymsp->TOP.rr_fetch_addr}
    , df_time{vlSymsp->TOP.df_time}
    , hd_release{vlSymsp->TOP.hd_release}
    , hd_deadline{vlSymsp->TOP.hd_deadline}
    , bus_wdata{vlSymsp->TOP.bus_wdata}
    , bus_rdata_fse{vlSymsp->TOP.bus_rdata_fse}
    , bus_rdata_stats{vlSymsp->TOP.bus_rdata_stats}
    , port_rate{vlSymsp->TOP.port_rate}
    , rootp{&(vlSymsp->TOP)}
{
    // Register model with the context
    contextp()->addModel(this);
}

Vtb_top::Vtb_top(const char* _vcname__)
    : Vtb_top(Verilated::threadContextp(), _vcname__)
{
}

//============================================================
// Destructor

Vtb_top::~Vtb_top() {
    delete vlSymsp;
}

//============================================================
// Evaluation function

#ifdef VL_DEBUG
void Vtb_top___024root___eval_debug_assertions(Vtb_top___024root* vlSelf);
#endif  // VL_DEBUG
void Vtb_top___024root___eval_static(Vtb_top___024root* vlSelf);
void Vtb_top___024root___eval_initial(Vtb_top___024root* vlSelf);
void Vtb_top___024root___eval_settle(Vtb_top___024root* vlSelf);
void Vtb_top___024root___eval(Vtb_top___024root* vlSelf);

void Vtb_top::eval_step() {
    VL_DEBUG_IF(VL_DBG_MSGF("+++++TOP Evaluate Vtb_top::eval_step\n"); );
#ifdef VL_DEBUG
    // Debug assertions
    Vtb_top___024root___eval_debug_assertions(&(vlSymsp->TOP));
#endif  // VL_DEBUG
    vlSymsp->__Vm_deleter.deleteAll();
    if (VL_UNLIKELY(!vlSymsp->__Vm_didInit)) {
        VL_DEBUG_IF(VL_DBG_MSGF("+ Initial\n"););
        Vtb_top___024root___eval_static(&(vlSymsp->TOP));
        Vtb_top___024root___eval_initial(&(vlSymsp->TOP));
        Vtb_top___024root___eval_settle(&(vlSymsp->TOP));
        vlSymsp->__Vm_didInit = true;
    }
    VL_DEBUG_IF(VL_DBG_MSGF("+ Eval\n"););
    Vtb_top___024root___eval(&(vlSymsp->TOP));
    // Evaluate cleanup
    Verilated::endOfEval(vlSymsp->__Vm_evalMsgQp);
}

//============================================================
// Events and timing
bool Vtb_top::eventsPending() { return false; }

uint64_t Vtb_top::nextTimeSlot() {
    VL_FATAL_MT(__FILE__, __LINE__, "", "No delays in the design");
    return 0;
}

//============================================================
// Utilities

const char* Vtb_top::name() const {
    return vlSymsp->name();
}

//============================================================
// Invoke final blocks

void Vtb_top___024root___eval_final(Vtb_top___024root* vlSelf);

VL_ATTR_COLD void Vtb_top::final() {
    Vtb_top___024root___eval_final(&(vlSymsp->TOP));
}

//============================================================
// Implementations of abstract methods from VerilatedModel

const char* Vtb_top::hierName() const { return vlSymsp->name(); }
const char* Vtb_top::modelName() const { return "Vtb_top"; }
unsigned Vtb_top::threads() const { return 1; }
void Vtb_top::prepareClone() const { contextp()->prepareClone(); }
void Vtb_top::atClone() const {
    contextp()->threadPoolpOnClone();
}
