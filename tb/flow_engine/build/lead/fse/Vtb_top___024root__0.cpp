// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_top.h for the primary calling header

#include "Vtb_top__pch.h"

void Vtb_top___024root___eval_triggers_vec__ico(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_triggers_vec__ico\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__VicoTriggered[0U] = ((0xfffffffffffffffeULL 
                                      & vlSelfRef.__VicoTriggered[0U]) 
                                     | (IData)((IData)(vlSelfRef.__VicoFirstIteration)));
}

bool Vtb_top___024root___trigger_anySet__ico(const VlUnpacked<QData/*63:0*/, 1> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___trigger_anySet__ico\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        if (in[n]) {
            return (1U);
        }
        n = ((IData)(1U) + n);
    } while ((1U > n));
    return (0U);
}

void Vtb_top___024root___ico_sequent__TOP__0(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___ico_sequent__TOP__0\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__open_slot;
    tb_top__DOT__flow_engine__DOT__open_slot = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__others;
    tb_top__DOT__flow_engine__DOT__others = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35 = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36 = 0;
    // Body
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_refill 
        = (1U & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)) 
                 & (~ vlSelfRef.now)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__command_write 
        = ((IData)(vlSelfRef.bus_we) & (1U == (IData)(vlSelfRef.bus_addr)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_ok 
        = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_valid) 
               | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_busy))) 
           & (IData)(vlSelfRef.df_valid));
    tb_top__DOT__flow_engine__DOT__open_slot = (1U 
                                                & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)) 
                                                   & vlSelfRef.now));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head 
        = ((IData)(tb_top__DOT__flow_engine__DOT__open_slot) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37 
        = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid)) 
           & (IData)(tb_top__DOT__flow_engine__DOT__open_slot));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request));
    tb_top__DOT__flow_engine__DOT__others = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request)) 
                                             & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37));
    vlSelfRef.df_ready = ((IData)(tb_top__DOT__flow_engine__DOT__others) 
                          & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_ok));
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36 
        = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_ok)) 
           & (IData)(tb_top__DOT__flow_engine__DOT__others));
    vlSelfRef.cm_ready = ((IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36) 
                          & (IData)(vlSelfRef.cm_valid));
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35 
        = ((~ (IData)(vlSelfRef.cm_valid)) & (IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36));
    vlSelfRef.adm_ready = ((IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35) 
                           & ((~ (IData)(vlSelfRef.gr_valid)) 
                              & ((~ ((0U != (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)) 
                                     & ((IData)(vlSelfRef.adm_flow) 
                                        == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_number)))) 
                                 & (IData)(vlSelfRef.adm_valid))));
    vlSelfRef.gr_ready = ((IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35) 
                          & (IData)(vlSelfRef.gr_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now 
        = (((((((IData)(vlSelfRef.gr_ready) & ((7U 
                                                == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U]) 
                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U] 
                                                  == (IData)(vlSelfRef.gr_flow)))) 
               << 4U) | ((((IData)(vlSelfRef.gr_ready) 
                           & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U]) 
                              & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[6U] 
                                 == (IData)(vlSelfRef.gr_flow)))) 
                          << 3U) | (((IData)(vlSelfRef.gr_ready) 
                                     & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
                                        & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[5U] 
                                           == (IData)(vlSelfRef.gr_flow)))) 
                                    << 2U))) | ((((IData)(vlSelfRef.gr_ready) 
                                                  & ((7U 
                                                      == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U]) 
                                                     & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[4U] 
                                                        == (IData)(vlSelfRef.gr_flow)))) 
                                                 << 1U) 
                                                | ((IData)(vlSelfRef.gr_ready) 
                                                   & ((7U 
                                                       == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U]) 
                                                      & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U] 
                                                         == (IData)(vlSelfRef.gr_flow)))))) 
            << 4U) | (((((IData)(vlSelfRef.gr_ready) 
                         & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U]) 
                            & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[2U] 
                               == (IData)(vlSelfRef.gr_flow)))) 
                        << 3U) | (((IData)(vlSelfRef.gr_ready) 
                                   & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U]) 
                                      & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[1U] 
                                         == (IData)(vlSelfRef.gr_flow)))) 
                                  << 2U)) | ((((IData)(vlSelfRef.gr_ready) 
                                               & ((7U 
                                                   == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U]) 
                                                  & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[0U] 
                                                     == (IData)(vlSelfRef.gr_flow)))) 
                                              << 1U) 
                                             | ((IData)(vlSelfRef.gr_ready) 
                                                & ((7U 
                                                    == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind)) 
                                                   & ((IData)(vlSelfRef.gr_flow) 
                                                      == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow)))))));
}

void Vtb_top___024root___eval_ico(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_ico\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1ULL & vlSelfRef.__VicoTriggered[0U])) {
        Vtb_top___024root___ico_sequent__TOP__0(vlSelf);
    }
}

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_top___024root___dump_triggers__ico(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag);
#endif  // VL_DEBUG

bool Vtb_top___024root___eval_phase__ico(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_phase__ico\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __VicoExecute;
    // Body
    Vtb_top___024root___eval_triggers_vec__ico(vlSelf);
#ifdef VL_DEBUG
    if (VL_UNLIKELY(vlSymsp->_vm_contextp__->debug())) {
        Vtb_top___024root___dump_triggers__ico(vlSelfRef.__VicoTriggered, "ico"s);
    }
#endif
    __VicoExecute = Vtb_top___024root___trigger_anySet__ico(vlSelfRef.__VicoTriggered);
    if (__VicoExecute) {
        Vtb_top___024root___eval_ico(vlSelf);
    }
    return (__VicoExecute);
}

void Vtb_top___024root___eval_triggers_vec__act(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_triggers_vec__act\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__VactTriggered[0U] = (QData)((IData)(
                                                    ((((~ (IData)(vlSelfRef.rst_n)) 
                                                       & (IData)(vlSelfRef.__Vtrigprevexpr___TOP__rst_n__0)) 
                                                      << 1U) 
                                                     | ((IData)(vlSelfRef.clk) 
                                                        & (~ (IData)(vlSelfRef.__Vtrigprevexpr___TOP__clk__0))))));
    vlSelfRef.__Vtrigprevexpr___TOP__clk__0 = vlSelfRef.clk;
    vlSelfRef.__Vtrigprevexpr___TOP__rst_n__0 = vlSelfRef.rst_n;
}

bool Vtb_top___024root___trigger_anySet__act(const VlUnpacked<QData/*63:0*/, 1> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___trigger_anySet__act\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        if (in[n]) {
            return (1U);
        }
        n = ((IData)(1U) + n);
    } while ((1U > n));
    return (0U);
}

extern const VlUnpacked<CData/*1:0*/, 16> Vtb_top__ConstPool__TABLE_h4eed689a_0;

void Vtb_top___024root___nba_sequent__TOP__0(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_sequent__TOP__0\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0 = 0;
    IData/*31:0*/ tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0 = 0;
    SData/*10:0*/ tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0 = 0;
    SData/*9:0*/ tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 = 0;
    IData/*20:0*/ tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over;
    tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over = 0;
    IData/*20:0*/ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x = 0;
    IData/*20:0*/ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y = 0;
    IData/*20:0*/ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z = 0;
    IData/*20:0*/ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum = 0;
    IData/*20:0*/ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry = 0;
    IData/*20:0*/ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over = 0;
    CData/*6:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit = 0;
    CData/*0:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 = 0;
    CData/*6:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit = 0;
    CData/*0:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 = 0;
    CData/*6:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit = 0;
    CData/*0:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 = 0;
    CData/*6:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout = 0;
    CData/*2:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit = 0;
    CData/*0:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__Vfuncout = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__offset;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__offset = 0;
    CData/*7:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__count;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__count = 0;
    IData/*20:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__limit;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__limit = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__Vfuncout = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__offset;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__offset = 0;
    CData/*7:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__count;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__count = 0;
    IData/*20:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__limit;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__limit = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__Vfuncout = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__offset;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__offset = 0;
    CData/*7:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__count;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__count = 0;
    IData/*20:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__neg_region;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__neg_region = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__Vfuncout = 0;
    IData/*19:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__offset;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__offset = 0;
    IData/*20:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__neg_region;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__neg_region = 0;
    CData/*7:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__Vfuncout = 0;
    SData/*10:0*/ __Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__length;
    __Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__length = 0;
    CData/*3:0*/ __Vtableidx1;
    __Vtableidx1 = 0;
    SData/*10:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v0;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v0 = 0;
    SData/*10:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v1;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v1 = 0;
    SData/*10:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v2;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v2 = 0;
    SData/*10:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v3;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v3 = 0;
    SData/*10:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v4;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v4 = 0;
    SData/*10:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v5;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v5 = 0;
    SData/*10:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v6;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v6 = 0;
    IData/*31:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v0;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v0 = 0;
    IData/*31:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v1;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v1 = 0;
    IData/*31:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v2;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v2 = 0;
    IData/*31:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v3;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v3 = 0;
    IData/*31:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v4;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v4 = 0;
    IData/*31:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v5;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v5 = 0;
    IData/*31:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v6;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v6 = 0;
    VlWide<3>/*71:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0;
    VL_ZERO_W(72, __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0);
    SData/*9:0*/ __VdlyDim0__tb_top__DOT__flow_engine__DOT__cfg_mem__v0;
    __VdlyDim0__tb_top__DOT__flow_engine__DOT__cfg_mem__v0 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__cfg_mem__v0;
    __VdlySet__tb_top__DOT__flow_engine__DOT__cfg_mem__v0 = 0;
    VlWide<8>/*246:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0;
    VL_ZERO_W(247, __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0);
    SData/*9:0*/ __VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0;
    __VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__que_mem__v0;
    __VdlySet__tb_top__DOT__flow_engine__DOT__que_mem__v0 = 0;
    IData/*22:0*/ __VdlyVal__tb_top__DOT__flow_stats__DOT__fse_fifo__v0;
    __VdlyVal__tb_top__DOT__flow_stats__DOT__fse_fifo__v0 = 0;
    CData/*4:0*/ __VdlyDim0__tb_top__DOT__flow_stats__DOT__fse_fifo__v0;
    __VdlyDim0__tb_top__DOT__flow_stats__DOT__fse_fifo__v0 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_stats__DOT__fse_fifo__v0;
    __VdlySet__tb_top__DOT__flow_stats__DOT__fse_fifo__v0 = 0;
    VlWide<7>/*223:0*/ __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0;
    VL_ZERO_W(224, __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0);
    SData/*9:0*/ __VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0;
    __VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_stats__DOT__table_mem__v0;
    __VdlySet__tb_top__DOT__flow_stats__DOT__table_mem__v0 = 0;
    // Body
    __VdlySet__tb_top__DOT__flow_engine__DOT__que_mem__v0 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__pol_mem__v0 = 0U;
    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__drain_count 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_count;
    if (VL_UNLIKELY((((IData)(vlSelfRef.st_valid) & 
                      (0x20U == (0x0000003fU & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_wr) 
                                                - (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_rd)))))))) {
        VL_WRITEF_NX("%t flow_stats: event FIFO overflow\n",0,
                     64,VL_TIME_UNITED_Q(1),-12);
    }
    __VdlySet__tb_top__DOT__flow_stats__DOT__table_mem__v0 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__cfg_mem__v0 = 0U;
    __VdlySet__tb_top__DOT__flow_stats__DOT__fse_fifo__v0 = 0U;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_own 
        = ((2U & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_own) 
                  << 1U)) | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_write));
    if (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) 
         | ((0U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U]) 
            & (1U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U])))) {
        if (vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) {
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[0U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[1U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[2U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[3U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[4U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[5U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[6U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[7U] = 0U;
        } else {
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[0U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[0U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[1U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[1U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[2U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[2U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[3U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[3U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[4U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[4U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[5U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[5U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[6U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[6U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[7U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[7U];
        }
        __VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__rec_waddr;
        __VdlySet__tb_top__DOT__flow_engine__DOT__que_mem__v0 = 1U;
    }
    if (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) 
         | (0U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U]))) {
        if (vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) {
            vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[0U] = 0U;
            vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[1U] = 0U;
            vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[2U] = 0U;
        } else {
            vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[0U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U];
            vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[1U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U];
            vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[2U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U];
        }
        vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__pol_mem__v0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__rec_waddr;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__pol_mem__v0 = 1U;
    }
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v0 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[0U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v1 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v1 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[1U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v2 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v2 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[2U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v3 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v3 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v4 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v4 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[4U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v5 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v5 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[5U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v6 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v6 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[6U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v7 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v7 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v8 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h41bc65a0__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v8 = 1U;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_length;
    tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[0U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v1 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[1U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v2 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[2U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v3 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[3U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v4 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[4U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v5 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[5U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v6 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_hf59f0268__0;
    if (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active) 
         | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_valid))) {
        if (vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active) {
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[0U] = 0U;
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[1U] = 0U;
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[2U] = 0U;
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[3U] = 0U;
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[4U] = 0U;
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[5U] = 0U;
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[6U] = 0U;
            __VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_flow;
        } else {
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[0U] 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[0U];
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[1U] 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[1U];
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[2U] 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[2U];
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[3U] 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[3U];
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[4U] 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[4U];
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[5U] 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[5U];
            __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[6U] 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[6U];
            __VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0 
                = vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_flow;
        }
        __VdlySet__tb_top__DOT__flow_stats__DOT__table_mem__v0 = 1U;
    }
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_time;
    tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[0U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v1 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[1U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v2 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[2U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v3 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[3U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v4 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[4U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v5 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0;
    tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[5U];
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v6 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_ha232c92d__0;
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_bad;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v0 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[0U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v1 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v1 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[1U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v2 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v2 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[2U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v3 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v3 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[3U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v4 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v4 = 1U;
    tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[4U];
    vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v5 
        = tb_top__DOT__flow_engine__DOT____Vlvbound_h5c63efe6__0;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v5 = 1U;
    if (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) 
         | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_write))) {
        if (vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) {
            __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[0U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[1U] = 0U;
            __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[2U] = 0U;
            __VdlyDim0__tb_top__DOT__flow_engine__DOT__cfg_mem__v0 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow;
        } else {
            __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[0U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[0U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[1U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[1U];
            __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[2U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[2U];
            __VdlyDim0__tb_top__DOT__flow_engine__DOT__cfg_mem__v0 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow;
        }
        __VdlySet__tb_top__DOT__flow_engine__DOT__cfg_mem__v0 = 1U;
    }
    if (vlSelfRef.st_valid) {
        __VdlyVal__tb_top__DOT__flow_stats__DOT__fse_fifo__v0 
            = (((IData)(vlSelfRef.st_flow) << 0x0000000dU) 
               | (((IData)(vlSelfRef.st_kind) << 0x0000000bU) 
                  | (IData)(vlSelfRef.st_length)));
        __VdlyDim0__tb_top__DOT__flow_stats__DOT__fse_fifo__v0 
            = (0x0000001fU & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_wr));
        __VdlySet__tb_top__DOT__flow_stats__DOT__fse_fifo__v0 = 1U;
    }
    vlSelfRef.adm_cause = vlSelfRef.tb_top__DOT__flow_engine__DOT__out_cause;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_length 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_length;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_kind 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_kind;
    vlSelfRef.hd_flow = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U];
    vlSelfRef.rr_flow = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__back_7 
        = (vlSelfRef.tb_top__DOT__flow_engine__DOT__now_6 
           - (IData)(0x40000000U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__place;
    if (vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_load) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_fifo
            [(0x0000001fU & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_rd))];
    }
    if (vlSelfRef.tb_top__DOT__flow_stats__DOT__hit_4) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[0U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[0U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[1U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[1U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[2U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[2U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[3U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[3U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[4U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[4U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[5U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[5U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[6U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[6U];
    } else {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[0U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[0U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[1U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[1U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[2U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[2U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[3U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[3U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[4U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[4U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[5U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[5U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__older[6U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[6U];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_ok 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_ok;
    if (vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_load) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_fifo
            [(0x0000001fU & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_rd))];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_window 
        = (0x00000fffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[1U]);
    vlSelfRef.adm_time = vlSelfRef.tb_top__DOT__flow_engine__DOT__out_now;
    vlSelfRef.hd_length = vlSelfRef.tb_top__DOT__flow_engine__DOT__out_length;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[3U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[3U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[4U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[4U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[5U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[5U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[6U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[7U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[7U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cfg_cap 
        = ((9U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
           & (~ vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[5U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_6;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_frames_inc 
        = (0x0000ffffU & ((IData)(1U) + ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                          << 0x0000000aU) 
                                         | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                            >> 0x00000016U))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_q_sched 
        = (2U == (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                        >> 1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_q_wait 
        = (1U == (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                        >> 1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_frames_dec 
        = (0x0000ffffU & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                            << 0x0000000aU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                               >> 0x00000016U)) 
                          - (IData)(1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_pending_inc 
        = (0x000000ffU & ((IData)(1U) + ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                          << 0x0000001aU) 
                                         | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                            >> 6U))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear 
        = (0x0bU == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cfg_fill 
        = ((9U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
           & vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[5U]);
    __Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__length 
        = (0x000007ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
                          >> 1U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__Vfuncout 
        = (0x000000ffU & ((IData)(1U) + (((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__length) 
                                          >> 3U) + 
                                         (0U != (7U 
                                                 & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__length))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_c0words 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__words_of__12__Vfuncout;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_pending_dec 
        = (0x000000ffU & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                            << 0x0000001aU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                               >> 6U)) 
                          - (IData)(1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_sub 
        = (0x000fffffU & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
                            << 0x00000012U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                               >> 0x0000000eU)) 
                          - (0x000000ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                            >> 0x0000000eU))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1 
        = (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__place) 
            & (0U != (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                            >> 1U)))) & (0U != (3U 
                                                & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
                                                    << 1U) 
                                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                                                      >> 0x0000001fU)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c0 
        = (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__place) 
            & (0U != (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                            >> 1U)))) & (0U == (3U 
                                                & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
                                                    << 1U) 
                                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                                                      >> 0x0000001fU)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__match_q2 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__same_7) 
           & (1U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__match_q4 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__same_9) 
           & (1U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[8U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__k_refill 
        = (1U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]);
    vlSelfRef.hd_release = (VL_GTS_III(32, 0U, (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[1U] 
                                                  << 0x0000001fU) 
                                                 | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[0U] 
                                                    >> 1U)) 
                                                - vlSelfRef.tb_top__DOT__flow_engine__DOT__early))
                             ? vlSelfRef.tb_top__DOT__flow_engine__DOT__early
                             : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[1U] 
                                 << 0x0000001fU) | 
                                (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[0U] 
                                 >> 1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rate_other 
        = ((0x0aU == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
           & (2U != (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                           >> 1U))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_finish_keep 
        = (1U & (~ ((((1U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
                      | (IData)((((2U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                                  & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__hlen_match)) 
                                 & (6U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])))) 
                     | (IData)((((4U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                                 & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__hlen_match)) 
                                & (7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])))) 
                    | (0x0aU == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_e_retime 
        = (VL_GTS_III(32, 0U, (vlSelfRef.tb_top__DOT__flow_engine__DOT__now_6 
                               - ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                   << 0x0000001fU) 
                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U] 
                                     >> 1U)))) ? vlSelfRef.tb_top__DOT__flow_engine__DOT__now_6
            : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                << 0x0000001fU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U] 
                                   >> 1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_conform 
        = ((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
            ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__conform_q)
            : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__conform_q));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__gr_ok) 
           & (0U != (3U & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
                            << 1U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                                      >> 0x0000001fU)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[3U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[3U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[4U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[4U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[5U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[5U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[6U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[7U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[7U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__words_7 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__words_6;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_level_keep 
        = ((((1U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
             & (2U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])) 
            & (9U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])) 
           | ((2U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
              & (~ ((((vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U] 
                       >> 0x0000000bU) & (~ vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U])) 
                     & (0U != (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U]))) 
                    & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__room_ring)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_cause_flags 
        = (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cause3) 
            << 2U) | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rate0) 
                       << 1U) | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_room)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero 
        = (((9U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
            & (~ (IData)((((0U != (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                           | (0U != (0x00003fc0U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U]))) 
                          | (0U != (0x0000ffffU & (
                                                   (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                                    << 0x0000000aU) 
                                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                                      >> 0x00000016U)))))))) 
           | (0x0bU == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_pending_dec 
        = ((3U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
           & (0U != (0x000000ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                    >> 6U))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_add 
        = (0x000fffffU & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
                            << 0x00000012U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                               >> 0x0000000eU)) 
                          + (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__words_6)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok 
        = (IData)((((2U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                    & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__hlen_match)) 
                   & (6U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rt_ok 
        = (IData)((((4U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                    & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__hlen_match)) 
                   & (7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_7 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_6;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_pre 
        = (((((2U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
              & (vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U] 
                 >> 0x0000000bU)) & (~ vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U])) 
            & (0U != (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U]))) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__room_ring));
    vlSelfRef.rr_fetch = vlSelfRef.tb_top__DOT__flow_engine__DOT__out_fetch;
    vlSelfRef.adm_addr = (0x000fffffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__out_base 
                                         + vlSelfRef.tb_top__DOT__flow_engine__DOT__out_wptr));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem_q[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem_q[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem_q[2U];
    vlSelfRef.rr_addr = (0x000fffffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__out_base 
                                        + vlSelfRef.tb_top__DOT__flow_engine__DOT__out_read_offset));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__capi_7 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__capi_6;
    vlSelfRef.rr_length = vlSelfRef.tb_top__DOT__flow_engine__DOT__out_read_length;
    vlSelfRef.hd_deadline = ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                              << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                        >> 0x00000018U));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[0U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[1U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[2U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[3U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[3U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[4U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[4U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[5U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[5U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[6U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[6U];
    vlSelfRef.rr_fetch_addr = (0x000fffffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__out_base 
                                              + vlSelfRef.tb_top__DOT__flow_engine__DOT__out_fetch_offset));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__match_older 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__hit_4) 
           | ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s4_valid) 
              & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s4_flow) 
                 == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_flow))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__product_7 
        = (0x000000ffffffffffULL & (vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_low 
                                    + vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_high));
    if (__VdlySet__tb_top__DOT__flow_stats__DOT__fse_fifo__v0) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_fifo[__VdlyDim0__tb_top__DOT__flow_stats__DOT__fse_fifo__v0] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__fse_fifo__v0;
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_length 
        = (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head))) 
            & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_length)) 
           | (((- (IData)((IData)(vlSelfRef.df_ready))) 
               & (IData)(vlSelfRef.df_length)) | ((
                                                   (- (IData)((IData)(vlSelfRef.cm_ready))) 
                                                   & (IData)(vlSelfRef.cm_length)) 
                                                  | ((- (IData)((IData)(vlSelfRef.adm_ready))) 
                                                     & (IData)(vlSelfRef.adm_length)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_time 
        = (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head))) 
            & vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_time) 
           | (((- (IData)((IData)(vlSelfRef.df_ready))) 
               & vlSelfRef.df_time) | ((- (IData)((IData)(vlSelfRef.cm_ready))) 
                                       & vlSelfRef.cm_time)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_bad 
        = (((IData)(vlSelfRef.df_bad) & (IData)(vlSelfRef.df_ready)) 
           | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host) 
              & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__write_enabling)));
    if (vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat) {
        vlSelfRef.st_kind = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_admit)
                              ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_cause)
                              : 3U);
        vlSelfRef.st_length = (0x000007ffU & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__stat_first));
        vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__drain_count 
            = (0x0000ffffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_count) 
                              - (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__stat_first)));
        vlSelfRef.st_flow = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_flow 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U];
    } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_valid) {
        vlSelfRef.st_kind = 3U;
        if ((0x07ffU < (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_count))) {
            vlSelfRef.st_length = 0x000007ffU;
            vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__drain_count 
                = (0x0000ffffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_count) 
                                  - (IData)(0x07ffU)));
        } else {
            vlSelfRef.st_length = (0x000007ffU & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_count));
            vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__drain_count = 0U;
        }
        vlSelfRef.st_flow = vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_flow;
    }
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_length 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_length;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_kind 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_kind;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[0U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[0U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[1U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[1U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[2U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[2U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[3U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[3U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[4U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[4U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[5U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[5U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_4[6U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_now 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__now_7;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_length 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[3U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][3U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[4U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][4U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[5U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][5U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[6U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem_q[7U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][7U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_6 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_5;
    vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_8 
        = ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cfg_fill))) 
           & vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[3U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[3U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[4U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[4U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[5U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[5U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[6U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_9[7U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[7U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_room 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__room_ring;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rate0 
        = (0U == (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_17 
        = ((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_pending_dec))) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_pending_dec));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_6 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_5;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_fetch 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_chain) 
           | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_fetch));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_wptr 
        = (0x000fffffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                          >> 2U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow][0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow][1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow][2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_read_offset 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__n_rptr_data;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__capi_6 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__capi_5;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_read_length 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)
            ? (0x000007ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                              >> 3U)) : 0U);
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem
        [vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow][0U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem
        [vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow][1U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem
        [vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow][2U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[3U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem
        [vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow][3U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[4U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem
        [vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow][4U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[5U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem
        [vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow][5U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem_q[6U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem
        [vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow][6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_base 
        = (0x000fffc0U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[1U] 
                          >> 6U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_fetch_offset 
        = (0x000fffffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_chain)
                           ? vlSelfRef.tb_top__DOT__flow_engine__DOT__n_fptr
                           : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                               << 0x00000016U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                                  >> 0x0000000aU))));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s4_flow 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_flow;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_low 
        = (0x00000007ffffffffULL & ((QData)((IData)(
                                                    (((- (IData)(
                                                                 (1U 
                                                                  & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5)))) 
                                                      & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1) 
                                                     | ((((- (IData)(
                                                                     (1U 
                                                                      & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5) 
                                                                         >> 1U)))) 
                                                          & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                             << 1U)) 
                                                         | ((- (IData)(
                                                                       (1U 
                                                                        & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5) 
                                                                           >> 2U)))) 
                                                            & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3)) 
                                                        | (((- (IData)(
                                                                       (1U 
                                                                        & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5) 
                                                                           >> 3U)))) 
                                                            & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                               << 2U)) 
                                                           | (((- (IData)(
                                                                          (1U 
                                                                           & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5) 
                                                                              >> 4U)))) 
                                                               & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x5) 
                                                              | (((- (IData)(
                                                                             (1U 
                                                                              & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5) 
                                                                                >> 5U)))) 
                                                                  & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3 
                                                                     << 1U)) 
                                                                 | ((- (IData)(
                                                                               (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5) 
                                                                                >> 6U)))) 
                                                                    & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x7)))))))) 
                                    + ((QData)((IData)(
                                                       (((- (IData)(
                                                                    (1U 
                                                                     & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5)))) 
                                                         & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1) 
                                                        | ((((- (IData)(
                                                                        (1U 
                                                                         & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5) 
                                                                            >> 1U)))) 
                                                             & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                                << 1U)) 
                                                            | ((- (IData)(
                                                                          (1U 
                                                                           & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5) 
                                                                              >> 2U)))) 
                                                               & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3)) 
                                                           | (((- (IData)(
                                                                          (1U 
                                                                           & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5) 
                                                                              >> 3U)))) 
                                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                                  << 2U)) 
                                                              | (((- (IData)(
                                                                             (1U 
                                                                              & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5) 
                                                                                >> 4U)))) 
                                                                  & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x5) 
                                                                 | (((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5) 
                                                                                >> 5U)))) 
                                                                     & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3 
                                                                        << 1U)) 
                                                                    | ((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5) 
                                                                                >> 6U)))) 
                                                                       & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x7)))))))) 
                                       << 3U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_high 
        = (0x000000ffffffffffULL & (((QData)((IData)(
                                                     (((- (IData)(
                                                                  (1U 
                                                                   & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5)))) 
                                                       & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1) 
                                                      | ((((- (IData)(
                                                                      (1U 
                                                                       & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5) 
                                                                          >> 1U)))) 
                                                           & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                              << 1U)) 
                                                          | ((- (IData)(
                                                                        (1U 
                                                                         & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5) 
                                                                            >> 2U)))) 
                                                             & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3)) 
                                                         | (((- (IData)(
                                                                        (1U 
                                                                         & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5) 
                                                                            >> 3U)))) 
                                                             & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                                << 2U)) 
                                                            | (((- (IData)(
                                                                           (1U 
                                                                            & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5) 
                                                                               >> 4U)))) 
                                                                & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x5) 
                                                               | (((- (IData)(
                                                                              (1U 
                                                                               & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5) 
                                                                                >> 5U)))) 
                                                                   & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3 
                                                                      << 1U)) 
                                                                  | ((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5) 
                                                                                >> 6U)))) 
                                                                     & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x7)))))))) 
                                     << 6U) + ((QData)((IData)(
                                                               (0x7fffffffU 
                                                                & (((- (IData)(
                                                                               (1U 
                                                                                & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5)))) 
                                                                    & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1) 
                                                                   | ((((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5) 
                                                                                >> 1U)))) 
                                                                        & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                                           << 1U)) 
                                                                       | ((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5) 
                                                                                >> 2U)))) 
                                                                          & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3)) 
                                                                      | (((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5) 
                                                                                >> 3U)))) 
                                                                          & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 
                                                                             << 2U)) 
                                                                         | (((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5) 
                                                                                >> 4U)))) 
                                                                             & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x5) 
                                                                            | ((0x7ffffffeU 
                                                                                & ((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5) 
                                                                                >> 5U)))) 
                                                                                & (vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3 
                                                                                << 1U))) 
                                                                               | ((- (IData)(
                                                                                (1U 
                                                                                & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5) 
                                                                                >> 6U)))) 
                                                                                & vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x7))))))))) 
                                               << 9U)));
    __Vtableidx1 = (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_conform) 
                     << 3U) | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_cause_flags));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_cause 
        = Vtb_top__ConstPool__TABLE_h4eed689a_0[__Vtableidx1];
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__que_mem__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][0U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][1U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][2U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[2U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][3U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[3U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][4U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[4U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][5U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[5U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][6U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[6U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__que_mem__v0][7U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__que_mem__v0[7U];
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__cfg_mem__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__cfg_mem__v0][0U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__cfg_mem__v0][1U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_mem[__VdlyDim0__tb_top__DOT__flow_engine__DOT__cfg_mem__v0][2U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__cfg_mem__v0[2U];
    }
    if (__VdlySet__tb_top__DOT__flow_stats__DOT__table_mem__v0) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem[__VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0][0U] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[0U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem[__VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0][1U] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[1U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem[__VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0][2U] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[2U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem[__VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0][3U] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[3U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem[__VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0][4U] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[4U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem[__VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0][5U] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[5U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__table_mem[__VdlyDim0__tb_top__DOT__flow_stats__DOT__table_mem__v0][6U] 
            = __VdlyVal__tb_top__DOT__flow_stats__DOT__table_mem__v0[6U];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_admit 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__k_admit;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_length 
        = (0x000007ffU & vlSelfRef.tb_top__DOT__flow_stats__DOT__event_word);
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_kind 
        = (3U & (vlSelfRef.tb_top__DOT__flow_stats__DOT__event_word 
                 >> 0x0bU));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[0U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[0U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[1U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[1U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[2U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[2U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[3U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[3U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[4U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[4U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[5U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[5U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_3[6U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__now_7 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__now_6;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_5 
        = ((QData)((IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[0U] 
                            >> 0x0000000cU))) << 0x00000010U);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[3U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[3U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[4U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[5U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[5U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[6U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[7U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[7U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_5 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_4;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_fetch 
        = ((((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__gr_ok) 
             & (~ vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U])) 
            & (~ (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                  >> 0x0000001eU))) & ((0U != (0x00003fffU 
                                               & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                                   << 8U) 
                                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                                     >> 0x00000018U)))) 
                                       | ((3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                                 >> 0x00000016U)) 
                                          > (7U & ((IData)(1U) 
                                                   + 
                                                   (3U 
                                                    & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
                                                        << 1U) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                                                          >> 0x0000001fU))))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow 
        = (0x000003ffU & (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_refill))) 
                           & (vlSelfRef.now >> 1U)) 
                          | (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head))) 
                              & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_flow)) 
                             | (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host))) 
                                 & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_number)) 
                                | (((- (IData)((IData)(vlSelfRef.df_ready))) 
                                    & (IData)(vlSelfRef.df_flow)) 
                                   | (((- (IData)((IData)(vlSelfRef.cm_ready))) 
                                       & (IData)(vlSelfRef.cm_flow)) 
                                      | (((- (IData)((IData)(vlSelfRef.gr_ready))) 
                                          & (IData)(vlSelfRef.gr_flow)) 
                                         | ((- (IData)((IData)(vlSelfRef.adm_ready))) 
                                            & (IData)(vlSelfRef.adm_flow)))))))));
    if (vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_length 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig_length;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_time 
            = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head)
                ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                    << 0x00000014U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                       >> 0x0000000cU)));
        vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_flow 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[6U];
    }
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__neg_region 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__neg_region_6;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__count 
        = (0x000000ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                          >> 0x0000000eU));
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__offset 
        = (0x000fffffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                           << 0x0000000aU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
                                              >> 0x00000016U)));
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__offset;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__count;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__neg_region;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum 
        = ((tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x 
            ^ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y) 
           ^ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z);
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry 
        = (0x001ffffeU & (((tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x 
                            & (tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y 
                               | tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z)) 
                           | (tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y 
                              & tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z)) 
                          << 1U));
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over 
        = (0x001fffffU & (tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum 
                          + tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry));
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__Vfuncout 
        = (0x000fffffU & ((0x00100000U & tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over)
                           ? (__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__offset 
                              + (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__count))
                           : tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_rptr 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__10__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__neg_region 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__neg_region_6;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__offset 
        = (0x000fffffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                           << 0x0000000aU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
                                              >> 0x00000016U)));
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__offset;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y = 1U;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__neg_region;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum 
        = (1U ^ (tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x 
                 ^ tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z));
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry 
        = (0x001ffffeU & ((((1U & tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x) 
                            | (tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x 
                               & tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z)) 
                           | (1U & tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z)) 
                          << 1U));
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over 
        = (0x001fffffU & (tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum 
                          + tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry));
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__Vfuncout 
        = (0x000fffffU & ((0x00100000U & tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over)
                           ? ((IData)(1U) + __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__offset)
                           : tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_rptr_data 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add_csa__11__Vfuncout;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__capi_5 
        = ((((QData)((IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[0U] 
                              >> 0x0000000cU))) << 0x00000010U) 
            > (QData)((IData)((0x0fffffffU & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q)))))
            ? (0x0000000fffffffffULL & (((QData)((IData)(
                                                         (vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[0U] 
                                                          >> 0x0000000cU))) 
                                         << 0x00000010U) 
                                        - (QData)((IData)(
                                                          (0x0fffffffU 
                                                           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q))))))
            : 0ULL);
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__limit 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_6;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__count 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__words_6;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__offset 
        = (0x000fffffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
                          >> 2U));
    tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over 
        = (0x001fffffU & (__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__offset 
                          - __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__limit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__Vfuncout 
        = (0x000fffffU & ((0x00100000U & tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over)
                           ? (__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__offset 
                              + (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__count))
                           : tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_wptr 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__8__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__limit 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_6;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__count 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__words_6;
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__offset 
        = (0x000fffffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                          >> 0x0000000aU));
    tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over 
        = (0x001fffffU & (__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__offset 
                          - __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__limit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__Vfuncout 
        = (0x000fffffU & ((0x00100000U & tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over)
                           ? (__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__offset 
                              + (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__count))
                           : tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_fptr 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__ring_add__9__Vfuncout;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_flow 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_flow;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit 
        = (7U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_4));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 
        = (1U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout 
        = ((0x7eU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout)) 
           | (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 
        = (2U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout 
        = ((0x7dU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0) 
              << 1U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 
        = (3U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout 
        = ((0x7bU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0) 
              << 2U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 
        = (4U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout 
        = ((0x77U & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0) 
              << 3U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 
        = (5U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout 
        = ((0x6fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0) 
              << 4U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 
        = (6U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout 
        = ((0x5fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0) 
              << 5U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0 
        = (7U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout 
        = ((0x3fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0____Vlvbound_h9ffd55bc__0) 
              << 6U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__digit0_5 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__0__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit 
        = (7U & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_4) 
                 >> 3U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 
        = (1U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout 
        = ((0x7eU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout)) 
           | (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 
        = (2U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout 
        = ((0x7dU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0) 
              << 1U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 
        = (3U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout 
        = ((0x7bU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0) 
              << 2U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 
        = (4U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout 
        = ((0x77U & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0) 
              << 3U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 
        = (5U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout 
        = ((0x6fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0) 
              << 4U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 
        = (6U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout 
        = ((0x5fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0) 
              << 5U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0 
        = (7U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout 
        = ((0x3fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1____Vlvbound_h9ffd55bc__0) 
              << 6U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__digit1_5 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__1__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit 
        = (7U & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_4) 
                 >> 6U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 
        = (1U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout 
        = ((0x7eU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout)) 
           | (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 
        = (2U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout 
        = ((0x7dU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0) 
              << 1U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 
        = (3U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout 
        = ((0x7bU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0) 
              << 2U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 
        = (4U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout 
        = ((0x77U & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0) 
              << 3U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 
        = (5U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout 
        = ((0x6fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0) 
              << 4U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 
        = (6U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout 
        = ((0x5fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0) 
              << 5U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0 
        = (7U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout 
        = ((0x3fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2____Vlvbound_h9ffd55bc__0) 
              << 6U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__digit2_5 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__2__Vfuncout;
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit 
        = (3U & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_4) 
                 >> 9U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 
        = (1U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout 
        = ((0x7eU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout)) 
           | (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 
        = (2U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout 
        = ((0x7dU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0) 
              << 1U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 
        = (3U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout 
        = ((0x7bU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0) 
              << 2U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 
        = (4U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout 
        = ((0x77U & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0) 
              << 3U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 
        = (5U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout 
        = ((0x6fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0) 
              << 4U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 
        = (6U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout 
        = ((0x5fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0) 
              << 5U));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0 
        = (7U == (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__digit));
    __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout 
        = ((0x3fU & (IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout)) 
           | ((IData)(__Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3____Vlvbound_h9ffd55bc__0) 
              << 6U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__digit3_5 
        = __Vfunc_tb_top__DOT__flow_engine__DOT__one_hot__3__Vfuncout;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x1 = 
        (0x1fffffffU & (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
                                >> 0x0000001cU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x3 = 
        (0x7fffffffU & ((0x1fffffffU & (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
                                                >> 0x0000001cU))) 
                        + (0x3ffffffeU & ((IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
                                                   >> 0x0000001cU)) 
                                          << 1U))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x5 = 
        ((0x1fffffffU & (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
                                 >> 0x0000001cU))) 
         + (0x7ffffffcU & ((IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
                                    >> 0x0000001cU)) 
                           << 2U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__t_x7 = 
        (((IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
                   >> 0x0000001cU)) << 3U) - (0x1fffffffU 
                                              & (IData)(
                                                        (vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
                                                         >> 0x0000001cU))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[0U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v0;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[1U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v1;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[2U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v2;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[3U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v3;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[4U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v4;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[5U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v5;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_time__v6;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_from_a 
        = (0x000fffffffffffffULL & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U])) 
                                     << 0x00000014U) 
                                    + vlSelfRef.tb_top__DOT__flow_engine__DOT__product_7));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__place) 
           & (0U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__now_6 
        = vlSelfRef.now;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__neg_region_6 
        = (0x001fffffU & (- vlSelfRef.tb_top__DOT__flow_engine__DOT__region_5));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__words_6 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__words_5;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_6 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_5;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_flow 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_flow;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_4 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_3;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__region_5 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__region_4;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__words_5 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__words_4;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_5 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_4;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_flow 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_3 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_2;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__words_4 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__words_3;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__region_4 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__region_3;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_4 
        = (0x001fffffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__region_3 
                          - (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__words_3)));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow 
        = (0x000003ffU & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_read)
                           ? (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_flow)
                           : (vlSelfRef.tb_top__DOT__flow_stats__DOT__event_word 
                              >> 0x0dU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_2 
        = (0x000007ffU & ((IData)(0x0014U) + vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[0U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__region_3 
        = (0x000fffc0U & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[2U] 
                           << 0x0000000cU) | (0x00000fc0U 
                                              & (vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[1U] 
                                                 >> 0x00000014U))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__words_3 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__words_2;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__words_2 
        = (0x000000ffU & ((IData)(1U) + ((vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[0U] 
                                          >> 3U) + 
                                         (0U != (7U 
                                                 & vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[0U])))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[0U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v0;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[1U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v1;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[2U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v2;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[3U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v3;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[4U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v4;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[5U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v5;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[6U] 
        = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_length__v6;
}

void Vtb_top___024root___nba_sequent__TOP__1(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_sequent__TOP__1\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__open_slot;
    tb_top__DOT__flow_engine__DOT__open_slot = 0;
    SData/*9:0*/ __Vdly__tb_top__DOT__flow_engine__DOT__sweep_flow;
    __Vdly__tb_top__DOT__flow_engine__DOT__sweep_flow = 0;
    CData/*0:0*/ __Vdly__tb_top__DOT__flow_engine__DOT__sweep_active;
    __Vdly__tb_top__DOT__flow_engine__DOT__sweep_active = 0;
    CData/*0:0*/ __Vdly__tb_top__DOT__flow_engine__DOT__drain_valid;
    __Vdly__tb_top__DOT__flow_engine__DOT__drain_valid = 0;
    CData/*3:0*/ __Vdly__tb_top__DOT__flow_engine__DOT__h_wait;
    __Vdly__tb_top__DOT__flow_engine__DOT__h_wait = 0;
    SData/*9:0*/ __Vdly__tb_top__DOT__flow_stats__DOT__sweep_flow;
    __Vdly__tb_top__DOT__flow_stats__DOT__sweep_flow = 0;
    CData/*0:0*/ __Vdly__tb_top__DOT__flow_stats__DOT__sweep_active;
    __Vdly__tb_top__DOT__flow_stats__DOT__sweep_active = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v0;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v0 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v0;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v0 = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v1;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v1 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v1;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v1 = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v2;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v2 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v2;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v2 = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v3;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v3 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v3;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v3 = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v4;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v4 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v4;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v4 = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v5;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v5 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v5;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v5 = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v6;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v6 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v6;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v6 = 0;
    CData/*0:0*/ __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v7;
    __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v7 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v7;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v7 = 0;
    CData/*0:0*/ __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v8;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v8 = 0;
    // Body
    __Vdly__tb_top__DOT__flow_engine__DOT__sweep_flow 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow;
    __Vdly__tb_top__DOT__flow_stats__DOT__sweep_flow 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_flow;
    __Vdly__tb_top__DOT__flow_engine__DOT__sweep_active 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active;
    __Vdly__tb_top__DOT__flow_stats__DOT__sweep_active 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v0 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v1 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v2 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v3 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v4 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v5 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v6 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v7 = 0U;
    __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v8 = 0U;
    __Vdly__tb_top__DOT__flow_engine__DOT__drain_valid 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_valid;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v0 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v1 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v2 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v3 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v4 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v5 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v6 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v7 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v8 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v9 = 0U;
    __Vdly__tb_top__DOT__flow_engine__DOT__h_wait = vlSelfRef.tb_top__DOT__flow_engine__DOT__h_wait;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v0 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v2 = 0U;
    vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v3 = 0U;
    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_command 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command;
    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U];
    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U];
    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[2U];
    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state;
    if (vlSelfRef.rst_n) {
        if (vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_load) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_rd 
                = (0x0000003fU & ((IData)(1U) + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_rd)));
        }
        if (vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_load) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_rd 
                = (0x0000003fU & ((IData)(1U) + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_rd)));
        }
        if (vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) {
            __Vdly__tb_top__DOT__flow_engine__DOT__sweep_flow 
                = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow)));
            if ((0x03ffU == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow))) {
                __Vdly__tb_top__DOT__flow_engine__DOT__sweep_active = 0U;
            }
        }
        if (vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active) {
            __Vdly__tb_top__DOT__flow_stats__DOT__sweep_flow 
                = (0x000003ffU & ((IData)(1U) + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_flow)));
            if ((0x03ffU == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_flow))) {
                __Vdly__tb_top__DOT__flow_stats__DOT__sweep_active = 0U;
            }
        }
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v0 
            = (1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now));
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v0 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 
            = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[0U] 
                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                        >> 1U)));
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v1 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v1 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 
            = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[1U] 
                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                        >> 2U)));
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v2 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v2 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 
            = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[2U] 
                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                        >> 3U)));
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v3 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v3 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 
            = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[3U] 
                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                        >> 4U)));
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v4 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v4 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 
            = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[4U] 
                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                        >> 5U)));
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v5 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v5 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 
            = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[5U] 
                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                        >> 6U)));
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v6 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v6 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 
            = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[6U] 
                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                        >> 7U)));
        __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v7 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v7 = 1U;
        if (vlSelfRef.st_valid) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_wr 
                = (0x0000003fU & ((IData)(1U) + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_wr)));
        }
        if (vlSelfRef.tb_top__DOT__flow_stats__DOT__take_fse) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__prefer_qm = 1U;
        }
        if (vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__prefer_qm = 0U;
        }
        vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_busy 
            = (((((((((IData)(vlSelfRef.df_ready) | 
                      (5U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind))) 
                     | (5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U])) 
                    | (5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U])) 
                   | (5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U])) 
                  | (5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U])) 
                 | (5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U])) 
                | (5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])) 
               | (5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U]));
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v0 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v1 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v1 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v2 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v2 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v3 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v3 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v4 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v4 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v5 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v5 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v6 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v6 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v7 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v7 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U];
        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v8 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v8 = 1U;
        vlSelfRef.bus_rdata_stats = 0U;
        if ((2U & (IData)(vlSelfRef.bus_re))) {
            if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                          >> 7U)))) {
                if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                              >> 6U)))) {
                    if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                  >> 5U)))) {
                        if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                      >> 4U)))) {
                            if ((8U & (IData)(vlSelfRef.bus_addr))) {
                                if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                              >> 2U)))) {
                                    vlSelfRef.bus_rdata_stats 
                                        = ((2U & (IData)(vlSelfRef.bus_addr))
                                            ? ((1U 
                                                & (IData)(vlSelfRef.bus_addr))
                                                ? vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[6U]
                                                : vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[5U])
                                            : ((1U 
                                                & (IData)(vlSelfRef.bus_addr))
                                                ? (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__hold_policed)
                                                : (
                                                   (vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[4U] 
                                                    << 0x00000010U) 
                                                   | (vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[3U] 
                                                      >> 0x00000010U))));
                                    if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                                  >> 1U)))) {
                                        if ((1U & (~ (IData)(vlSelfRef.bus_addr)))) {
                                            vlSelfRef.tb_top__DOT__flow_stats__DOT__hold_policed 
                                                = (vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[4U] 
                                                   >> 0x00000010U);
                                        }
                                    }
                                }
                            } else if ((4U & (IData)(vlSelfRef.bus_addr))) {
                                vlSelfRef.bus_rdata_stats 
                                    = ((2U & (IData)(vlSelfRef.bus_addr))
                                        ? ((1U & (IData)(vlSelfRef.bus_addr))
                                            ? ((vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[3U] 
                                                << 0x00000010U) 
                                               | (vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[2U] 
                                                  >> 0x00000010U))
                                            : (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__hold_conform))
                                        : ((1U & (IData)(vlSelfRef.bus_addr))
                                            ? vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[1U]
                                            : vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[0U]));
                            } else if ((2U & (IData)(vlSelfRef.bus_addr))) {
                                if ((1U & (~ (IData)(vlSelfRef.bus_addr)))) {
                                    vlSelfRef.bus_rdata_stats 
                                        = (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__status_refused) 
                                            << 2U) 
                                           | (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__status_done) 
                                               << 1U) 
                                              | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__status_busy)));
                                }
                            } else if ((1U & (~ (IData)(vlSelfRef.bus_addr)))) {
                                vlSelfRef.bus_rdata_stats 
                                    = vlSelfRef.tb_top__DOT__flow_stats__DOT__read_flow;
                            }
                            if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                          >> 3U)))) {
                                if ((4U & (IData)(vlSelfRef.bus_addr))) {
                                    if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                                  >> 1U)))) {
                                        if ((1U & (IData)(vlSelfRef.bus_addr))) {
                                            vlSelfRef.tb_top__DOT__flow_stats__DOT__hold_conform 
                                                = (0x0000ffffU 
                                                   & vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[2U]);
                                        }
                                    }
                                }
                            }
                        }
                    }
                }
            }
        }
        vlSelfRef.bus_rdata_fse = 0U;
        if ((1U & (IData)(vlSelfRef.bus_re))) {
            if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                          >> 7U)))) {
                if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                              >> 6U)))) {
                    if ((0x00000020U & (IData)(vlSelfRef.bus_addr))) {
                        if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                      >> 4U)))) {
                            if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                          >> 3U)))) {
                                if ((4U & (IData)(vlSelfRef.bus_addr))) {
                                    if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                                  >> 1U)))) {
                                        if ((1U & (~ (IData)(vlSelfRef.bus_addr)))) {
                                            vlSelfRef.bus_rdata_fse 
                                                = vlSelfRef.tb_top__DOT__flow_engine__DOT__line_rate;
                                        }
                                    }
                                } else {
                                    vlSelfRef.bus_rdata_fse 
                                        = ((2U & (IData)(vlSelfRef.bus_addr))
                                            ? ((1U 
                                                & (IData)(vlSelfRef.bus_addr))
                                                ? vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[3U]
                                                : vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[2U])
                                            : ((1U 
                                                & (IData)(vlSelfRef.bus_addr))
                                                ? vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[1U]
                                                : vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[0U]));
                                }
                            }
                        }
                    } else if ((0x00000010U & (IData)(vlSelfRef.bus_addr))) {
                        if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                      >> 3U)))) {
                            if ((4U & (IData)(vlSelfRef.bus_addr))) {
                                if ((1U & (~ ((IData)(vlSelfRef.bus_addr) 
                                              >> 1U)))) {
                                    vlSelfRef.bus_rdata_fse 
                                        = ((1U & (IData)(vlSelfRef.bus_addr))
                                            ? (0x000007ffU 
                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[6U] 
                                                  >> 0x0000000cU))
                                            : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[7U] 
                                                << 9U) 
                                               | (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[6U] 
                                                  >> 0x00000017U)));
                                }
                            } else {
                                vlSelfRef.bus_rdata_fse 
                                    = ((2U & (IData)(vlSelfRef.bus_addr))
                                        ? ((1U & (IData)(vlSelfRef.bus_addr))
                                            ? (0x000007ffU 
                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[5U] 
                                                  >> 1U))
                                            : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[6U] 
                                                << 0x00000014U) 
                                               | (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[5U] 
                                                  >> 0x0000000cU)))
                                        : ((1U & (IData)(vlSelfRef.bus_addr))
                                            ? (0x000fffffU 
                                               & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[4U] 
                                                   << 0x0000000aU) 
                                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[3U] 
                                                     >> 0x00000016U)))
                                            : (0x000fffffU 
                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[3U] 
                                                  >> 2U))));
                            }
                        }
                    } else if ((8U & (IData)(vlSelfRef.bus_addr))) {
                        vlSelfRef.bus_rdata_fse = (
                                                   (4U 
                                                    & (IData)(vlSelfRef.bus_addr))
                                                    ? 
                                                   ((2U 
                                                     & (IData)(vlSelfRef.bus_addr))
                                                     ? 
                                                    ((1U 
                                                      & (IData)(vlSelfRef.bus_addr))
                                                      ? 
                                                     (0x000fffffU 
                                                      & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[3U] 
                                                          << 0x00000012U) 
                                                         | (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[2U] 
                                                            >> 0x0000000eU)))
                                                      : 
                                                     ((0x00ff0000U 
                                                       & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[2U] 
                                                          << 0x0000000aU)) 
                                                      | (0x0000ffffU 
                                                         & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[2U] 
                                                             << 0x0000000aU) 
                                                            | (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[1U] 
                                                               >> 0x00000016U)))))
                                                     : 
                                                    ((1U 
                                                      & (IData)(vlSelfRef.bus_addr))
                                                      ? 
                                                     ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[1U] 
                                                       << 0x0000001fU) 
                                                      | (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[0U] 
                                                         >> 1U))
                                                      : 
                                                     (0x000fffffU 
                                                      & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[2U] 
                                                         >> 4U))))
                                                    : 
                                                   ((2U 
                                                     & (IData)(vlSelfRef.bus_addr))
                                                     ? 
                                                    ((1U 
                                                      & (IData)(vlSelfRef.bus_addr))
                                                      ? 
                                                     ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[2U] 
                                                       << 0x0000001cU) 
                                                      | (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[1U] 
                                                         >> 4U))
                                                      : 
                                                     (0x0000000fU 
                                                      & vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[1U]))
                                                     : 
                                                    ((1U 
                                                      & (IData)(vlSelfRef.bus_addr))
                                                      ? vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[0U]
                                                      : 
                                                     ((0x30000000U 
                                                       & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[5U] 
                                                           << 0x0000001dU) 
                                                          | (0x10000000U 
                                                             & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[4U] 
                                                                >> 3U)))) 
                                                      | ((0x07ff0000U 
                                                          & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[1U] 
                                                             << 0x0000000dU)) 
                                                         | ((0x00000030U 
                                                             & (vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[1U] 
                                                                << 3U)) 
                                                            | (1U 
                                                               & vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[0U])))))));
                    } else if ((4U & (IData)(vlSelfRef.bus_addr))) {
                        vlSelfRef.bus_rdata_fse = (
                                                   (2U 
                                                    & (IData)(vlSelfRef.bus_addr))
                                                    ? 
                                                   ((1U 
                                                     & (IData)(vlSelfRef.bus_addr))
                                                     ? 
                                                    (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_size) 
                                                      << 0x00000010U) 
                                                     | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_base))
                                                     : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_window))
                                                    : 
                                                   ((1U 
                                                     & (IData)(vlSelfRef.bus_addr))
                                                     ? vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_burst
                                                     : 
                                                    (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_enable) 
                                                      << 0x0000001fU) 
                                                     | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_port) 
                                                         << 0x00000010U) 
                                                        | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k)))));
                    } else if ((2U & (IData)(vlSelfRef.bus_addr))) {
                        vlSelfRef.bus_rdata_fse = (
                                                   (1U 
                                                    & (IData)(vlSelfRef.bus_addr))
                                                    ? vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_time
                                                    : 
                                                   (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause) 
                                                     << 4U) 
                                                    | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused) 
                                                        << 2U) 
                                                       | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done) 
                                                           << 1U) 
                                                          | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy)))));
                    } else if ((1U & (~ (IData)(vlSelfRef.bus_addr)))) {
                        vlSelfRef.bus_rdata_fse = vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_number;
                    }
                }
            }
        }
        if (vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat) {
            vlSelfRef.st_valid = 1U;
            if ((0x07ffU < (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_count))) {
                __Vdly__tb_top__DOT__flow_engine__DOT__drain_valid = 1U;
            }
        } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_valid) {
            vlSelfRef.st_valid = 1U;
            if ((0x07ffU >= (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_count))) {
                __Vdly__tb_top__DOT__flow_engine__DOT__drain_valid = 0U;
            }
        } else {
            vlSelfRef.st_valid = 0U;
        }
        vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind 
            = ((1U & (- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_refill)))) 
               | (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head))) 
                   & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_kind)) 
                  | (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host))) 
                      & ((1U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))
                          ? 8U : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__write_kind))) 
                     | ((5U & (- (IData)((IData)(vlSelfRef.df_ready)))) 
                        | ((3U & (- (IData)((IData)(vlSelfRef.cm_ready)))) 
                           | ((4U & (- (IData)((IData)(vlSelfRef.gr_ready)))) 
                              | (2U & (- (IData)((IData)(vlSelfRef.adm_ready))))))))));
        vlSelfRef.stats_done = 0U;
        if (((((IData)(vlSelfRef.bus_we) >> 1U) & (0U 
                                                   == (IData)(vlSelfRef.bus_addr))) 
             & (~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__status_busy)))) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__read_flow 
                = (0x000003ffU & vlSelfRef.bus_wdata);
        }
        if ((((IData)(vlSelfRef.bus_we) >> 1U) & ((1U 
                                                   == (IData)(vlSelfRef.bus_addr)) 
                                                  & vlSelfRef.bus_wdata))) {
            if (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__status_busy) 
                 | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active))) {
                vlSelfRef.tb_top__DOT__flow_stats__DOT__status_refused = 1U;
                vlSelfRef.stats_done = 1U;
            } else {
                vlSelfRef.tb_top__DOT__flow_stats__DOT__read_pending = 1U;
                vlSelfRef.tb_top__DOT__flow_stats__DOT__status_busy = 1U;
                vlSelfRef.tb_top__DOT__flow_stats__DOT__status_done = 0U;
                vlSelfRef.tb_top__DOT__flow_stats__DOT__status_refused = 0U;
            }
        }
        if (vlSelfRef.tb_top__DOT__flow_stats__DOT__take_read) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__read_pending = 0U;
        }
        if (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_valid) 
             & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_read))) {
            vlSelfRef.tb_top__DOT__flow_stats__DOT__status_busy = 0U;
            vlSelfRef.tb_top__DOT__flow_stats__DOT__status_done = 1U;
            vlSelfRef.stats_done = 1U;
        }
        vlSelfRef.flow_done = 0U;
        if ((4U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))) {
            if ((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))) {
                if ((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))) {
                    __Vdly__tb_top__DOT__flow_engine__DOT__h_wait 
                        = (0x0000000fU & ((IData)(1U) 
                                          + (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_wait)));
                    if ((0x0aU == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_wait))) {
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 1U;
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 0U;
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 0U;
                        vlSelfRef.flow_done = 1U;
                        vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
                    }
                } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_time 
                        = vlSelfRef.now;
                    __Vdly__tb_top__DOT__flow_engine__DOT__h_wait = 0U;
                    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 7U;
                    if ((0x0bU != (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__write_kind))) {
                        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__rate_sum__v0 
                            = vlSelfRef.tb_top__DOT__flow_engine__DOT__new_sum_old;
                        vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__rate_sum__v0 
                            = vlSelfRef.tb_top__DOT__flow_engine__DOT__p_port;
                        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v0 = 1U;
                        vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__rate_sum__v1 
                            = vlSelfRef.tb_top__DOT__flow_engine__DOT__new_sum_new;
                        vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__rate_sum__v1 
                            = vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port;
                    }
                }
            } else if ((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))) {
                if ((1U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command))) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 1U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 0U;
                    vlSelfRef.flow_done = 1U;
                    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
                } else if (((4U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command)) 
                            & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_empty)))) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 1U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 5U;
                    vlSelfRef.flow_done = 1U;
                    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
                } else if ((((2U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command)) 
                             & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_live)) 
                            & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__check_moved))) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 1U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 3U;
                    vlSelfRef.flow_done = 1U;
                    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
                } else if (((4U != (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command)) 
                            & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__check_rates))) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 0U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 1U;
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 4U;
                    vlSelfRef.flow_done = 1U;
                    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
                } else {
                    if ((2U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command))) {
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_kind = 9U;
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[0U] 
                            = ((vlSelfRef.tb_top__DOT__flow_engine__DOT__check_burst 
                                << 0x0000000cU) | (
                                                   ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_enable) 
                                                    << 0x0000000bU) 
                                                   | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_port) 
                                                       << 9U) 
                                                      | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k))));
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[1U] 
                            = (IData)((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_size)) 
                                        << 0x0000001aU) 
                                       | (QData)((IData)(
                                                         (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_base) 
                                                           << 0x0000000cU) 
                                                          | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_window))))));
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[2U] 
                            = (IData)(((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_size)) 
                                         << 0x0000001aU) 
                                        | (QData)((IData)(
                                                          (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_base) 
                                                            << 0x0000000cU) 
                                                           | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_window))))) 
                                       >> 0x00000020U));
                    } else {
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_kind 
                            = ((3U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command))
                                ? 0x0aU : 0x0bU);
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[0U] 
                            = ((vlSelfRef.tb_top__DOT__flow_engine__DOT__check_burst 
                                << 0x0000000cU) | (
                                                   (0x00000e00U 
                                                    & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U]) 
                                                   | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k)));
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[1U] 
                            = (IData)((0x000000ffffffffffULL 
                                       & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[2U])) 
                                           << 0x00000020U) 
                                          | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U])))));
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[2U] 
                            = (IData)(((0x000000ffffffffffULL 
                                        & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[2U])) 
                                            << 0x00000020U) 
                                           | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U])))) 
                                       >> 0x00000020U));
                    }
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__write_enabling 
                        = (((2U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command)) 
                            & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_enable)) 
                           & (~ (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                                 >> 0x0000000bU)));
                    vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 6U;
                }
            } else {
                vlSelfRef.tb_top__DOT__flow_engine__DOT__check_rates 
                    = ((0x01f4U < (0x000007ffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_port) 
                                                  + (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k)))) 
                       | (0x04d8U < (0x00000fffU & 
                                     ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_line) 
                                      + (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k)))));
                vlSelfRef.tb_top__DOT__flow_engine__DOT__new_sum_old 
                    = (0x000003ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum
                                      [vlSelfRef.tb_top__DOT__flow_engine__DOT__p_port] 
                                      - (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__p_k)));
                vlSelfRef.tb_top__DOT__flow_engine__DOT__new_sum_new 
                    = (0x000003ffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_port) 
                                      + (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k)));
                vlSelfRef.tb_top__DOT__flow_engine__DOT__check_burst 
                    = ((vlSelfRef.tb_top__DOT__flow_engine__DOT__w_burst 
                        < (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__burst_min))
                        ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__burst_min)
                        : vlSelfRef.tb_top__DOT__flow_engine__DOT__w_burst);
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 5U;
            }
        } else if ((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))) {
            if ((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))) {
                vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_port 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port_base;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__sum_line 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__w_line_base;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__burst_min 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__w_bmin;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__check_moved 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__w_moved;
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 4U;
            } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__read_done) {
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_config[0U];
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[1U] 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_config[1U];
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[2U] 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_config[2U];
                vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_refill 
                    = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_refill;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_live 
                    = (IData)((((0U != (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[1U])) 
                                | (0U != (0x00003fc0U 
                                          & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[2U]))) 
                               | (0U != (0x0000ffffU 
                                         & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[2U] 
                                             << 0x0000000aU) 
                                            | (vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[1U] 
                                               >> 0x00000016U))))));
                vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_empty 
                    = (IData)(((0U == (0x00003fc0U 
                                       & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[2U])) 
                               & (0U == (0x0000ffffU 
                                         & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[2U] 
                                             << 0x0000000aU) 
                                            | (vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[1U] 
                                               >> 0x00000016U))))));
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 3U;
            }
        } else if ((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state))) {
            if (vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host) {
                vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_time 
                    = vlSelfRef.now;
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 2U;
            }
        } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__command_write) {
            vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_command 
                = (7U & vlSelfRef.bus_wdata);
            if (vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active) {
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 0U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 1U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 1U;
                vlSelfRef.flow_done = 1U;
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
            } else if (((0U == (7U & vlSelfRef.bus_wdata)) 
                        | ((4U < (7U & vlSelfRef.bus_wdata)) 
                           | (((2U == (7U & vlSelfRef.bus_wdata)) 
                               | (3U == (7U & vlSelfRef.bus_wdata))) 
                              & (0x01f4U < (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k)))))) {
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 0U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 1U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 2U;
                vlSelfRef.flow_done = 1U;
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
            } else {
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 1U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 0U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 0U;
                vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 0U;
                vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 1U;
            }
        }
        if (vlSelfRef.tb_top__DOT__flow_engine__DOT__copy_read) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_burst 
                = (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                   >> 0x0000000cU);
            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_enable 
                = (1U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                         >> 0x0000000bU));
            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_window 
                = (0x00000fffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U]);
            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_size 
                = (0x00003fffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[2U] 
                                   << 6U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U] 
                                             >> 0x0000001aU)));
            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_base 
                = (0x00003fffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U] 
                                  >> 0x0000000cU));
            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_port 
                = (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                         >> 9U));
        } else if (((IData)(vlSelfRef.bus_we) & (0U 
                                                 == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)))) {
            if ((0U != (IData)(vlSelfRef.bus_addr))) {
                if ((4U != (IData)(vlSelfRef.bus_addr))) {
                    if ((5U == (IData)(vlSelfRef.bus_addr))) {
                        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_burst 
                            = (0x000fffffU & vlSelfRef.bus_wdata);
                    }
                    if ((5U != (IData)(vlSelfRef.bus_addr))) {
                        if ((6U == (IData)(vlSelfRef.bus_addr))) {
                            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_window 
                                = (0x00000fffU & vlSelfRef.bus_wdata);
                        }
                        if ((6U != (IData)(vlSelfRef.bus_addr))) {
                            if ((7U == (IData)(vlSelfRef.bus_addr))) {
                                vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_size 
                                    = (0x00003fffU 
                                       & (vlSelfRef.bus_wdata 
                                          >> 0x10U));
                                vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_base 
                                    = (0x00003fffU 
                                       & vlSelfRef.bus_wdata);
                            }
                        }
                    }
                }
                if ((4U == (IData)(vlSelfRef.bus_addr))) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_enable 
                        = (vlSelfRef.bus_wdata >> 0x1fU);
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_port 
                        = (3U & (vlSelfRef.bus_wdata 
                                 >> 0x10U));
                }
            }
        }
        if (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__command_write) 
             & (0U != (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)))) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 1U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 1U;
            vlSelfRef.flow_done = 1U;
        }
        if ((1U & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__copy_read)))) {
            if (((IData)(vlSelfRef.bus_we) & (0U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)))) {
                if ((0U == (IData)(vlSelfRef.bus_addr))) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_number 
                        = (0x000003ffU & vlSelfRef.bus_wdata);
                }
            }
        }
    } else {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_rd = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_rd = 0U;
        __Vdly__tb_top__DOT__flow_engine__DOT__sweep_active = 1U;
        __Vdly__tb_top__DOT__flow_engine__DOT__sweep_flow = 0U;
        __Vdly__tb_top__DOT__flow_stats__DOT__sweep_active = 1U;
        __Vdly__tb_top__DOT__flow_stats__DOT__sweep_flow = 0U;
        __VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v8 = 1U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_wr = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__prefer_qm = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_busy = 0U;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v9 = 1U;
        vlSelfRef.bus_rdata_stats = 0U;
        vlSelfRef.bus_rdata_fse = 0U;
        vlSelfRef.st_valid = 0U;
        __Vdly__tb_top__DOT__flow_engine__DOT__drain_valid = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__hold_policed = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__hold_conform = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__status_busy = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__read_flow = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__read_pending = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__status_done = 0U;
        vlSelfRef.tb_top__DOT__flow_stats__DOT__status_refused = 0U;
        vlSelfRef.stats_done = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_burst = 0U;
        vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0U;
        vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_command = 0U;
        __Vdly__tb_top__DOT__flow_engine__DOT__h_wait = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_busy = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_done = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_refused = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__status_cause = 0U;
        vlSelfRef.flow_done = 0U;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v2 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_kind = 8U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__write_enabling = 0U;
        vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v3 = 1U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_number = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_enable = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_window = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_size = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_base = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_port = 0U;
    }
    vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out_valid 
        = ((IData)(vlSelfRef.rst_n) && ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_load) 
                                        | ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out_valid) 
                                           & (~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_fse)))));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out_valid 
        = ((IData)(vlSelfRef.rst_n) && ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_load) 
                                        | ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out_valid) 
                                           & (~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid 
        = ((IData)(vlSelfRef.rst_n) & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig) 
                                       | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid) 
                                          & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head)))));
    if ((1U & (~ (IData)(vlSelfRef.rst_n)))) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_wr = 0U;
    }
    vlSelfRef.tb_top__DOT____Vcellout__flow_engine__bus_ack 
        = ((IData)(vlSelfRef.rst_n) && (1U & ((IData)(vlSelfRef.bus_we) 
                                              | (IData)(vlSelfRef.bus_re))));
    vlSelfRef.tb_top__DOT____Vcellout__flow_stats__bus_ack 
        = ((IData)(vlSelfRef.rst_n) && (1U & (((IData)(vlSelfRef.bus_we) 
                                               | (IData)(vlSelfRef.bus_re)) 
                                              >> 1U)));
    vlSelfRef.hd_valid = ((IData)(vlSelfRef.rst_n) 
                          && (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_head) 
                               & (~ vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[7U])) 
                              & (~ ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now) 
                                    >> 8U))));
    vlSelfRef.adm_done = ((IData)(vlSelfRef.rst_n) 
                          && (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_adm));
    vlSelfRef.flow_stopped = ((IData)(vlSelfRef.rst_n) 
                              && (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stop));
    vlSelfRef.rr_valid = ((IData)(vlSelfRef.rst_n) 
                          && (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_read));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s4_valid 
        = ((IData)(vlSelfRef.rst_n) && (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow 
        = __Vdly__tb_top__DOT__flow_engine__DOT__sweep_flow;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_flow 
        = __Vdly__tb_top__DOT__flow_stats__DOT__sweep_flow;
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[0U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v0;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v1) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[1U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v1;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v2) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[2U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v2;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v3) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[3U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v3;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v4) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[4U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v4;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v5) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[5U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v5;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v6) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[6U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v6;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v7) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[7U] 
            = __VdlyVal__tb_top__DOT__flow_engine__DOT__op_void__v7;
    }
    if (__VdlySet__tb_top__DOT__flow_engine__DOT__op_void__v8) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[0U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[1U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[2U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[3U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[4U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[5U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[6U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_void[7U] = 0U;
    }
    vlSelfRef.bus_ack = (((IData)(vlSelfRef.tb_top__DOT____Vcellout__flow_stats__bus_ack) 
                          << 1U) | (IData)(vlSelfRef.tb_top__DOT____Vcellout__flow_engine__bus_ack));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_head 
        = ((IData)(vlSelfRef.rst_n) && (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_head));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_adm 
        = ((IData)(vlSelfRef.rst_n) && (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_admit));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stop 
        = ((IData)(vlSelfRef.rst_n) && (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_read 
        = ((IData)(vlSelfRef.rst_n) && ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_chain) 
                                        | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_valid 
        = ((IData)(vlSelfRef.rst_n) && (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_valid 
        = __Vdly__tb_top__DOT__flow_engine__DOT__drain_valid;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active 
        = __Vdly__tb_top__DOT__flow_stats__DOT__sweep_active;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__h_wait 
        = __Vdly__tb_top__DOT__flow_engine__DOT__h_wait;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active 
        = __Vdly__tb_top__DOT__flow_engine__DOT__sweep_active;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_ok 
        = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_valid) 
               | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_busy))) 
           & (IData)(vlSelfRef.df_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat 
        = ((IData)(vlSelfRef.rst_n) && (((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cause3)) 
                                         & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_admit)) 
                                        | (((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cm_keep)) 
                                            & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_commit)) 
                                           | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__host_write 
        = ((9U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind)) 
           | (0x0aU == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind)));
    vlSelfRef.stats_clearing = vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__read_wait 
        = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active)) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_pending));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__w_bmin 
        = (0x00001fffU & ((IData)(0x0c0cU) + ((0x00000fffU 
                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_refill 
                                                  >> 0x00000010U)) 
                                              + (0U 
                                                 != 
                                                 (0x0000ffffU 
                                                  & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_refill)))));
    vlSelfRef.fse_clearing = vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_refill 
        = (1U & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)) 
                 & (~ vlSelfRef.now)));
    tb_top__DOT__flow_engine__DOT__open_slot = (1U 
                                                & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)) 
                                                   & vlSelfRef.now));
    vlSelfRef.tb_top__DOT__flow_stats__DOT____VdfgRegularize_hb2c4341a_0_1 
        = (1U & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active)) 
                 & (~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_wait))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head 
        = ((IData)(tb_top__DOT__flow_engine__DOT__open_slot) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37 
        = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid)) 
           & (IData)(tb_top__DOT__flow_engine__DOT__open_slot));
}

void Vtb_top___024root___nba_sequent__TOP__2(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_sequent__TOP__2\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__a_later;
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__a_later = 0;
    QData/*51:0*/ tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__fin_t3;
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__fin_t3 = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted;
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__a_later;
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__a_later = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted;
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted = 0;
    IData/*19:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21 = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27 = 0;
    // Body
    vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_count 
        = vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__drain_count;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_head 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok) 
           | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rt_ok));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__line_rate 
        = (0x000007ffU & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[0U] 
                            + vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[1U]) 
                           + vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[2U]) 
                          + vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[3U]));
    if ((((2U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)) 
          & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__read_done)) 
         & (1U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command)))) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[2U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[3U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[3U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[4U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[4U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[5U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[5U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[6U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[6U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_que[7U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[7U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__shown_pol[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[2U];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_count 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop)
            ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_stop_count)
            : 1U);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_chain 
        = (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_place) 
            & (2U != (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__on_chip))) 
           & ((0U != (0x00003fffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                      << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                                >> 0x00000018U)))) 
              | ((3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                        >> 0x00000016U)) > (7U & ((IData)(1U) 
                                                  + (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__on_chip))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__gr_ok;
    if (vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_kind 
            = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rw_sched)
                ? 7U : 6U);
    }
    if (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_valid) 
         & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_read))) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[0U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[0U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[1U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[1U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[2U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[3U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[4U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[5U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[5U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__snapshot[6U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[6U];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_config[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_config[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_config[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_refill 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_7;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__k_commit 
        = (3U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__k_admit 
        = (2U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cause3 
        = (1U & ((~ (vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U] 
                     >> 0x0000000bU)) | vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cm_keep 
        = ((3U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
           & (~ vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U]));
    if (vlSelfRef.tb_top__DOT__flow_stats__DOT__match_older) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[0U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__older[0U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[1U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__older[1U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__older[2U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__older[3U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__older[4U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[5U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__older[5U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[6U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__older[6U];
    } else {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[0U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[0U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[1U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[1U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[2U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[3U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[4U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[5U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[5U];
        vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[6U] 
            = vlSelfRef.tb_top__DOT__flow_stats__DOT__table_q[6U];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[3U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[4U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[5U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[6U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_que[7U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[7U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[0U] 
        = ((0xff000000U & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[0U]) 
           | ((0x00fff000U & (((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
                                    << 0x00000014U) 
                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
                                      >> 0x0000000cU))
                                : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
                                    << 0x00000014U) 
                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
                                      >> 0x0000000cU))) 
                              << 0x0000000cU)) | (0x00000fffU 
                                                  & ((1U 
                                                      & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                                      ? vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U]
                                                      : vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U]))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[0U] 
        = ((0x00ffffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[0U]) 
           | (((0x01fff000U & (((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                 ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                     << 0x0000001cU) 
                                    | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                       >> 4U)) : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                   << 0x0000001cU) 
                                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                     >> 4U))) 
                               << 0x0000000cU)) | (0x00000fffU 
                                                   & ((4U 
                                                       & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                                       ? 
                                                      ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                        << 8U) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
                                                          >> 0x00000018U))
                                                       : 
                                                      ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                        << 8U) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
                                                          >> 0x00000018U))))) 
              << 0x00000018U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[1U] 
        = ((0xfffe0000U & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[1U]) 
           | (((0x01fff000U & (((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                 ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                     << 0x0000001cU) 
                                    | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                       >> 4U)) : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                   << 0x0000001cU) 
                                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                     >> 4U))) 
                               << 0x0000000cU)) | (0x00000fffU 
                                                   & ((4U 
                                                       & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                                       ? 
                                                      ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                        << 8U) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
                                                          >> 0x00000018U))
                                                       : 
                                                      ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                        << 8U) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
                                                          >> 0x00000018U))))) 
              >> 8U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[1U] 
        = ((0x0001ffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[1U]) 
           | (((0x03ffe000U & (((4U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                 ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                     << 2U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                               >> 0x0000001eU))
                                 : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                     << 2U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                               >> 0x0000001eU))) 
                               << 0x0000000dU)) | (0x00001fffU 
                                                   & ((2U 
                                                       & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                                       ? 
                                                      ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                        << 0x0000000fU) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                          >> 0x00000011U))
                                                       : 
                                                      ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                        << 0x0000000fU) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                          >> 0x00000011U))))) 
              << 0x00000011U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[2U] 
        = ((0x00fff800U & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[2U]) 
           | (0x00ffffffU & (((0x03ffe000U & (((4U 
                                                & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                                ? (
                                                   (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                                    << 2U) 
                                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                      >> 0x0000001eU))
                                                : (
                                                   (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                                    << 2U) 
                                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                      >> 0x0000001eU))) 
                                              << 0x0000000dU)) 
                              | (0x00001fffU & ((2U 
                                                 & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                                 ? 
                                                ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                  << 0x0000000fU) 
                                                 | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                    >> 0x00000011U))
                                                 : 
                                                ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                  << 0x0000000fU) 
                                                 | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                    >> 0x00000011U))))) 
                             >> 0x0000000fU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[2U] 
        = ((0x000007ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__read_pol[2U]) 
           | (0x00fff800U & (((8U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                               ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                   << 0x00000015U) 
                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                     >> 0x0000000bU))
                               : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                   << 0x00000015U) 
                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                     >> 0x0000000bU))) 
                             << 0x0000000bU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__stat_first 
        = ((0x07ffU < (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_count))
            ? 0x07ffU : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_count));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__n_stop_count 
        = (0x0000ffffU & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                            << 0x0000000aU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                               >> 0x00000016U)) 
                          - (2U == (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                          >> 1U)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_ok) 
           & vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[5U]);
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21 
        = ((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok))) 
           & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_sub);
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27 
        = (1U & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)) 
                 & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rw_sched 
        = (IData)(((4U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                   & (0x0aU == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_read 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_read;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg7[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_7 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_6;
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[0U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v0;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v1) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[1U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v1;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v2) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[2U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v2;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v3) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[3U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v3;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v4) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[4U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v4;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v5) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[5U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v5;
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[6U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[7U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[7U];
    if (vlSelfRef.tb_top__DOT__flow_engine__DOT__match_2) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U];
    } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__match_3) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[2U];
    } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__match_4) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_10[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_10[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_10[2U];
    } else {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_q[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_q[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_q[2U];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head) 
           | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move) 
              | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rw_sched)));
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__fin_t3 
        = (0x000fffffffffffffULL & (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rt_ok))) 
                                     & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_e_retime)) 
                                         << 0x00000014U) 
                                        + vlSelfRef.tb_top__DOT__flow_engine__DOT__product_7)) 
                                    | ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rw_sched))) 
                                       & ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_e_retime)) 
                                          << 0x00000014U))));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[0U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[0U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[1U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[1U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[2U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[3U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[4U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[5U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[5U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[6U] 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[6U];
    if (((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_read)) 
         & (0U == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_kind)))) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[0U] 
            = ((IData)(1U) + vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[0U]);
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[1U] 
            = (IData)((0x0000ffffffffffffULL & ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U])) 
                                                  << 0x00000020U) 
                                                 | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[1U]))) 
                                                + (QData)((IData)(
                                                                  (0x00000fffU 
                                                                   & ((IData)(0x0014U) 
                                                                      + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_length))))))));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[2U] 
            = ((0xffff0000U & vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[2U]) 
               | (IData)(((0x0000ffffffffffffULL & 
                           ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U])) 
                              << 0x00000020U) | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[1U]))) 
                            + (QData)((IData)((0x00000fffU 
                                               & ((IData)(0x0014U) 
                                                  + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_length))))))) 
                          >> 0x00000020U)));
    }
    if (((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_read)) 
         & (1U == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_kind)))) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[2U] 
            = ((0x0000ffffU & vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[2U]) 
               | (((IData)(1U) + ((vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U] 
                                   << 0x00000010U) 
                                  | (vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U] 
                                     >> 0x00000010U))) 
                  << 0x00000010U));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[3U] 
            = ((0xffff0000U & vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[3U]) 
               | (((IData)(1U) + ((vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U] 
                                   << 0x00000010U) 
                                  | (vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[2U] 
                                     >> 0x00000010U))) 
                  >> 0x00000010U));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[3U] 
            = ((0x0000ffffU & vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[3U]) 
               | ((IData)((0x0000ffffffffffffULL & 
                           ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U])) 
                              << 0x00000030U) | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U])) 
                                                  << 0x00000010U) 
                                                 | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U])) 
                                                    >> 0x00000010U))) 
                            + (QData)((IData)((0x00000fffU 
                                               & ((IData)(0x0014U) 
                                                  + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_length)))))))) 
                  << 0x00000010U));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[4U] 
            = (((IData)((0x0000ffffffffffffULL & ((
                                                   ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U])) 
                                                    << 0x00000030U) 
                                                   | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U])) 
                                                       << 0x00000010U) 
                                                      | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U])) 
                                                         >> 0x00000010U))) 
                                                  + (QData)((IData)(
                                                                    (0x00000fffU 
                                                                     & ((IData)(0x0014U) 
                                                                        + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_length)))))))) 
                >> 0x00000010U) | ((IData)(((0x0000ffffffffffffULL 
                                             & ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U])) 
                                                  << 0x00000030U) 
                                                 | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[4U])) 
                                                     << 0x00000010U) 
                                                    | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[3U])) 
                                                       >> 0x00000010U))) 
                                                + (QData)((IData)(
                                                                  (0x00000fffU 
                                                                   & ((IData)(0x0014U) 
                                                                      + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_length))))))) 
                                            >> 0x00000020U)) 
                                   << 0x00000010U));
    }
    if (((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_read)) 
         & (2U == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_kind)))) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[5U] 
            = ((IData)(1U) + vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[5U]);
    }
    if (((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_read)) 
         & (3U == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_kind)))) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__word_next[6U] 
            = (vlSelfRef.tb_top__DOT__flow_stats__DOT__operand[6U] 
               + (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_length));
    }
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_read 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_read;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg5[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg5[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg6[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg5[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_6 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_5;
    if (vlSelfRef.tb_top__DOT__flow_engine__DOT__match_q2) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[2U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[3U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[4U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[5U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[6U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[6U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[7U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_8[7U];
    } else if (vlSelfRef.tb_top__DOT__flow_engine__DOT__match_q4) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[2U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[3U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[4U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[5U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[6U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[6U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[7U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_10[7U];
    } else {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[2U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[3U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[4U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[5U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[6U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[6U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[7U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__que_q[7U];
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__room_ring 
        = ((~ (vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_6 
               >> 0x00000014U)) & (((0x000fffffU & 
                                     ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[3U] 
                                       << 0x00000012U) 
                                      | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                         >> 0x0000000eU))) 
                                    <= (0x000fffffU 
                                        & vlSelfRef.tb_top__DOT__flow_engine__DOT__limit_6)) 
                                   & (0xffU != (0x000000ffU 
                                                & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                                   >> 6U)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__on_chip 
        = (3U & ((0U != (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                               >> 1U))) + ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
                                            << 1U) 
                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                                              >> 0x0000001fU))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__hlen_match 
        = ((0x000007ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                           >> 3U)) == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[5U]);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig_length 
        = (0x000007ffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head)
                           ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[6U]
                           : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move)
                               ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                   << 0x0000001fU) 
                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                     >> 1U)) : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                                                 << 0x0000001dU) 
                                                | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                                                   >> 3U)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__match_2 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__same_7;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__match_4 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__same_9;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem_q[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem_q[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem_q[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__match_3 
        = ((0U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U]) 
           & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U] 
              == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[4U]));
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__a_later 
        = VL_GTS_III(32, 0U, (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                          >> 0x00000018U)) 
                              - vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__conform_q 
        = ((0x000fffffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                            << 0x00000010U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
                                               >> 0x00000010U))) 
           >= (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_7));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_10[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_10[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_10[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[2U];
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_read 
        = vlSelfRef.tb_top__DOT__flow_stats__DOT__take_read;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg5[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg5[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg5[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_5 
        = (0x0fffffffU & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q));
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_pre) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__conform_q));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem_q[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem_q[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem_q[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem
        [vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U]][2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_9[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg3[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg3[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg4[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg3[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_q 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_data;
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__pol_mem__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem[vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__pol_mem__v0][0U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem[vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__pol_mem__v0][1U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_mem[vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__pol_mem__v0][2U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0[2U];
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[0U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v0;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v1) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[1U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v1;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v2) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[2U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v2;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v3) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v3;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v4) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[4U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v4;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v5) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[5U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v5;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v6) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[6U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v6;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v7) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v7;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v8) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[8U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v8;
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
        = ((0xff000000U & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U]) 
           | ((0x00fff000U & (((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                ? (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__level_next 
                                           >> 0x0000000cU))
                                : (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__level_next 
                                           >> 0x0000000cU))) 
                              << 0x0000000cU)) | (0x00000fffU 
                                                  & ((1U 
                                                      & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                                      ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__level_next)
                                                      : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__level_next)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
        = ((0x00ffffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U]) 
           | (((0x01fff000U & (((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                 ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next)
                                 : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next)) 
                               << 0x0000000cU)) | (0x00000fffU 
                                                   & ((4U 
                                                       & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                                       ? (IData)(
                                                                 (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__level_next 
                                                                  >> 0x00000018U))
                                                       : (IData)(
                                                                 (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__level_next 
                                                                  >> 0x00000018U))))) 
              << 0x00000018U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
        = ((0xfffe0000U & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U]) 
           | (((0x01fff000U & (((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                 ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next)
                                 : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next)) 
                               << 0x0000000cU)) | (0x00000fffU 
                                                   & ((4U 
                                                       & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                                                       ? (IData)(
                                                                 (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__level_next 
                                                                  >> 0x00000018U))
                                                       : (IData)(
                                                                 (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__level_next 
                                                                  >> 0x00000018U))))) 
              >> 8U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
        = ((0x0001ffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U]) 
           | (((0x03ffe000U & (((4U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                 ? (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next 
                                            >> 0x0000001aU))
                                 : (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next 
                                            >> 0x0000001aU))) 
                               << 0x0000000dU)) | (0x00001fffU 
                                                   & ((2U 
                                                       & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                                       ? (IData)(
                                                                 (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next 
                                                                  >> 0x0000000dU))
                                                       : (IData)(
                                                                 (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next 
                                                                  >> 0x0000000dU))))) 
              << 0x00000011U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
        = ((0x00fff800U & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U]) 
           | (0x00ffffffU & (((0x03ffe000U & (((4U 
                                                & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                                ? (IData)(
                                                          (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next 
                                                           >> 0x0000001aU))
                                                : (IData)(
                                                          (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next 
                                                           >> 0x0000001aU))) 
                                              << 0x0000000dU)) 
                              | (0x00001fffU & ((2U 
                                                 & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                                                 ? (IData)(
                                                           (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next 
                                                            >> 0x0000000dU))
                                                 : (IData)(
                                                           (vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next 
                                                            >> 0x0000000dU))))) 
                             >> 0x0000000fU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
        = ((0x000007ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U]) 
           | (0x00fff800U & (((8U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                               ? (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next 
                                          >> 0x00000027U))
                               : (IData)((vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next 
                                          >> 0x00000027U))) 
                             << 0x0000000bU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg3[0U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg3[1U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg3[2U] 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rom_data 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q
        [(0x000001ffU & ((8U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U])
                          ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k)
                          : vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[0U]))];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next 
        = (0x000fffffffffffffULL & (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_refill))) 
                                     & (VL_GTS_III(32, 0U, 
                                                   (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                                      << 8U) 
                                                     | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                        >> 0x00000018U)) 
                                                    - vlSelfRef.tb_top__DOT__flow_engine__DOT__back_7))
                                         ? ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__back_7)) 
                                            << 0x00000014U)
                                         : (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                             << 0x0000003cU) 
                                            | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                                << 0x0000001cU) 
                                               | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                  >> 4U))))) 
                                    | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok))) 
                                        & ((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__a_later)
                                            ? vlSelfRef.tb_top__DOT__flow_engine__DOT__d_from_a
                                            : ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                                 << 0x0000003cU) 
                                                | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                                    << 0x0000001cU) 
                                                   | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                      >> 4U))) 
                                               + vlSelfRef.tb_top__DOT__flow_engine__DOT__product_7))) 
                                       | (tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__fin_t3 
                                          | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rate_other))) 
                                              & (VL_GTS_III(32, 0U, 
                                                            (vlSelfRef.tb_top__DOT__flow_engine__DOT__now_7 
                                                             - 
                                                             ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                                               << 8U) 
                                                              | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                                 >> 0x00000018U))))
                                                  ? 
                                                 ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__now_7)) 
                                                  << 0x00000014U)
                                                  : 
                                                 (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                                   << 0x0000003cU) 
                                                  | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                                      << 0x0000001cU) 
                                                     | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                        >> 4U))))) 
                                             | ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_finish_keep))) 
                                                & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                                    << 0x0000003cU) 
                                                   | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U])) 
                                                       << 0x0000001cU) 
                                                      | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                         >> 4U)))))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__level_next 
        = (0x0000000fffffffffULL & (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_refill))) 
                                     & (((0x0000000fffffffffULL 
                                          & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                              << 0x00000020U) 
                                             | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U])))) 
                                         >= vlSelfRef.tb_top__DOT__flow_engine__DOT__capi_7)
                                         ? vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7
                                         : ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                              << 0x00000020U) 
                                             | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U]))) 
                                            + (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_7))))) 
                                    | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_pre))) 
                                        & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__conform_q)
                                            ? (((QData)((IData)(
                                                                (0x000fffffU 
                                                                 & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                                                      << 0x00000010U) 
                                                                     | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
                                                                        >> 0x00000010U)) 
                                                                    - (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_7))))) 
                                                << 0x00000010U) 
                                               | (QData)((IData)(
                                                                 (0x0000ffffU 
                                                                  & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U]))))
                                            : (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U]))))) 
                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_8 
                                          | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cfg_cap))) 
                                              & (((0x0000000fffffffffULL 
                                                   & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                       << 0x00000020U) 
                                                      | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U])))) 
                                                  > vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7)
                                                  ? vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7
                                                  : 
                                                 (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                   << 0x00000020U) 
                                                  | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U]))))) 
                                             | ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_level_keep))) 
                                                & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U])) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U])))))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish 
        = (0x0000000fU & (- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__same_1))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level 
        = (7U & (- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__same_1))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__early 
        = (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
             << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                       >> 0x00000018U)) - ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_window) 
                                           << 8U));
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__a_later 
        = VL_GTS_III(32, 0U, (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                          >> 0x00000018U)) 
                              - vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__conform_q 
        = ((0x000fffffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                            << 0x00000010U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
                                               >> 0x00000010U))) 
           >= (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_7));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next 
        = (0x000fffffffffffffULL & (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_refill))) 
                                     & (VL_GTS_III(32, 0U, 
                                                   (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                                      << 8U) 
                                                     | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                        >> 0x00000018U)) 
                                                    - vlSelfRef.tb_top__DOT__flow_engine__DOT__back_7))
                                         ? ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__back_7)) 
                                            << 0x00000014U)
                                         : (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                             << 0x0000003cU) 
                                            | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                                << 0x0000001cU) 
                                               | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                  >> 4U))))) 
                                    | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok))) 
                                        & ((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__a_later)
                                            ? vlSelfRef.tb_top__DOT__flow_engine__DOT__d_from_a
                                            : ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                                 << 0x0000003cU) 
                                                | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                                    << 0x0000001cU) 
                                                   | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                      >> 4U))) 
                                               + vlSelfRef.tb_top__DOT__flow_engine__DOT__product_7))) 
                                       | (tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__fin_t3 
                                          | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rate_other))) 
                                              & (VL_GTS_III(32, 0U, 
                                                            (vlSelfRef.tb_top__DOT__flow_engine__DOT__now_7 
                                                             - 
                                                             ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                                               << 8U) 
                                                              | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                                 >> 0x00000018U))))
                                                  ? 
                                                 ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__now_7)) 
                                                  << 0x00000014U)
                                                  : 
                                                 (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                                   << 0x0000003cU) 
                                                  | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                                      << 0x0000001cU) 
                                                     | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                        >> 4U))))) 
                                             | ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_finish_keep))) 
                                                & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                                    << 0x0000003cU) 
                                                   | (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U])) 
                                                       << 0x0000001cU) 
                                                      | ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                         >> 4U)))))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__level_next 
        = (0x0000000fffffffffULL & (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_refill))) 
                                     & (((0x0000000fffffffffULL 
                                          & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                              << 0x00000020U) 
                                             | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U])))) 
                                         >= vlSelfRef.tb_top__DOT__flow_engine__DOT__capi_7)
                                         ? vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7
                                         : ((((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                              << 0x00000020U) 
                                             | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U]))) 
                                            + (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__refill_7))))) 
                                    | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_pre))) 
                                        & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__conform_q)
                                            ? (((QData)((IData)(
                                                                (0x000fffffU 
                                                                 & (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                                                      << 0x00000010U) 
                                                                     | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
                                                                        >> 0x00000010U)) 
                                                                    - (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_7))))) 
                                                << 0x00000010U) 
                                               | (QData)((IData)(
                                                                 (0x0000ffffU 
                                                                  & vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U]))))
                                            : (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                << 0x00000020U) 
                                               | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U]))))) 
                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_8 
                                          | (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cfg_cap))) 
                                              & (((0x0000000fffffffffULL 
                                                   & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                       << 0x00000020U) 
                                                      | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U])))) 
                                                  > vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7)
                                                  ? vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7
                                                  : 
                                                 (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                   << 0x00000020U) 
                                                  | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U]))))) 
                                             | ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_level_keep))) 
                                                & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U])) 
                                                    << 0x00000020U) 
                                                   | (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U])))))))));
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_pre) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__conform_q));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[0U] 
        = ((0xfffffffeU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[0U]) 
           | (1U & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop) 
                    | ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear)) 
                       & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[0U]))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[0U] 
        = ((1U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[0U]) 
           | ((((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok))) 
                & ((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                    ? ((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__a_later)
                        ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                        : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                            << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                      >> 0x00000018U)))
                    : ((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__a_later)
                        ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                        : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                            << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                      >> 0x00000018U))))) 
               | (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rt_ok))) 
                   & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_e_retime) 
                  | ((- (IData)((1U & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_head))))) 
                     & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                         << 0x0000001fU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[0U] 
                                            >> 1U))))) 
              << 1U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U] 
        = ((0xfffffffeU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U]) 
           | ((((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok))) 
                & ((1U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_finish))
                    ? ((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__a_later)
                        ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                        : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                            << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                      >> 0x00000018U)))
                    : ((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__a_later)
                        ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                        : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                            << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                      >> 0x00000018U))))) 
               | (((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rt_ok))) 
                   & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_e_retime) 
                  | ((- (IData)((1U & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_head))))) 
                     & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                         << 0x0000001fU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[0U] 
                                            >> 1U))))) 
              >> 0x0000001fU));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U] 
        = ((0xfffffff9U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U]) 
           | (6U & (((1U & (- (IData)(((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move) 
                                       | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head))))) 
                     | ((2U & (- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok)))) 
                        | ((- (IData)((1U & (~ ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head) 
                                                | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok) 
                                                    | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok)) 
                                                   | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop) 
                                                       & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_q_wait)) 
                                                      | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear)))))))) 
                           & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                               << 0x0000001fU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                                                  >> 1U))))) 
                    << 1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U] 
        = ((0xffc00007U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U]) 
           | (((0x0007f800U & (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head)
                                 ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__words_7)
                                 : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move)
                                     ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_c0words)
                                     : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                                         << 0x00000012U) 
                                        | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                                           >> 0x0000000eU)))) 
                               << 0x0000000bU)) | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig_length)) 
              << 3U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U] 
        = ((0x003fffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[1U]) 
           | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cm_keep)
                ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_frames_inc)
                : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)
                    ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_frames_dec)
                    : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop)
                        ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_q_sched)
                        : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear)
                            ? 0U : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                     << 0x0000000aU) 
                                    | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                                       >> 0x00000016U)))))) 
              << 0x00000016U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[2U] 
        = ((0xffffffc0U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[2U]) 
           | (0x0000003fU & (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cm_keep)
                               ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_frames_inc)
                               : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)
                                   ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_frames_dec)
                                   : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop)
                                       ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_q_sched)
                                       : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear)
                                           ? 0U : (
                                                   (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                                    << 0x0000000aU) 
                                                   | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[1U] 
                                                      >> 0x00000016U)))))) 
                             >> 0x0000000aU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[2U] 
        = ((0xffffc03fU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[2U]) 
           | (0x00003fc0U & (((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                               ? (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted))) 
                                   & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_pending_inc)) 
                                  | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_17) 
                                     | ((- (IData)(
                                                   (1U 
                                                    & ((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted)) 
                                                       & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_pending_dec)))))) 
                                        & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                            << 0x0000001aU) 
                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                              >> 6U)))))
                               : (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted))) 
                                   & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_pending_inc)) 
                                  | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_17) 
                                     | ((- (IData)(
                                                   (1U 
                                                    & ((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted)) 
                                                       & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_pending_dec)))))) 
                                        & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                            << 0x0000001aU) 
                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                              >> 6U)))))) 
                             << 6U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[2U] 
        = ((0x00003fffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[2U]) 
           | (((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                ? (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted))) 
                    & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_add) 
                   | (tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21 
                      | ((- (IData)(((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted)) 
                                     & (IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27)))) 
                         & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                             << 0x00000012U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                                >> 0x0000000eU)))))
                : (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted))) 
                    & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_add) 
                   | (tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21 
                      | ((- (IData)(((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted)) 
                                     & (IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27)))) 
                         & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                             << 0x00000012U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                                >> 0x0000000eU)))))) 
              << 0x0000000eU));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[3U] 
        = ((0xfffffffcU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[3U]) 
           | (3U & (((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                      ? (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted))) 
                          & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_add) 
                         | (tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21 
                            | ((- (IData)(((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted)) 
                                           & (IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27)))) 
                               & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                   << 0x00000012U) 
                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                     >> 0x0000000eU)))))
                      : (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted))) 
                          & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_add) 
                         | (tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21 
                            | ((- (IData)(((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted)) 
                                           & (IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27)))) 
                               & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                   << 0x00000012U) 
                                  | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[2U] 
                                     >> 0x0000000eU)))))) 
                    >> 0x00000012U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[3U] 
        = ((0xffc00003U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[3U]) 
           | (0x003ffffcU & (((4U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__match_level))
                               ? (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted))) 
                                   & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_wptr) 
                                  | ((- (IData)((1U 
                                                 & ((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__admitted)) 
                                                    & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero)))))) 
                                     & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                         << 0x0000001eU) 
                                        | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                           >> 2U))))
                               : (((- (IData)((IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted))) 
                                   & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_wptr) 
                                  | ((- (IData)((1U 
                                                 & ((~ (IData)(tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted)) 
                                                    & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero)))))) 
                                     & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                         << 0x0000001eU) 
                                        | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                           >> 2U))))) 
                             << 2U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[3U] 
        = ((0x003fffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[3U]) 
           | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)
                ? vlSelfRef.tb_top__DOT__flow_engine__DOT__n_rptr
                : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero)
                    ? 0U : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                             << 0x0000000aU) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                                >> 0x00000016U)))) 
              << 0x00000016U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U] 
        = ((0xfffffc00U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U]) 
           | (0x000003ffU & (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)
                               ? vlSelfRef.tb_top__DOT__flow_engine__DOT__n_rptr
                               : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero)
                                   ? 0U : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                            << 0x0000000aU) 
                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[3U] 
                                              >> 0x00000016U)))) 
                             >> 0x0000000aU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U] 
        = ((0xc00003ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U]) 
           | (0x3ffffc00U & (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place)
                               ? vlSelfRef.tb_top__DOT__flow_engine__DOT__n_fptr
                               : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero)
                                   ? 0U : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                            << 0x00000016U) 
                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                              >> 0x0000000aU)))) 
                             << 0x0000000aU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U] 
        = ((0xbfffffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U]) 
           | (0x40000000U & (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_fetch) 
                              | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_chain) 
                                 | ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                     >> 0x0000001eU) 
                                    & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_ok)) 
                                       & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear)))))) 
                             << 0x0000001eU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U] 
        = ((0x7fffffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[4U]) 
           | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c0)
                ? 1U : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                         ? 2U : (3U & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move)
                                        ? (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                             << 1U) 
                                            | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                               >> 0x0000001fU)) 
                                           - (IData)(1U))
                                        : (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop) 
                                            | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear))
                                            ? 0U : 
                                           ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                             << 1U) 
                                            | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                               >> 0x0000001fU))))))) 
              << 0x0000001fU));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[5U] 
        = ((0xfffffffeU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[5U]) 
           | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c0)
                ? 1U : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                         ? 2U : (3U & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move)
                                        ? (((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                             << 1U) 
                                            | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                               >> 0x0000001fU)) 
                                           - (IData)(1U))
                                        : (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_fl_stop) 
                                            | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__k_clear))
                                            ? 0U : 
                                           ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                             << 1U) 
                                            | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[4U] 
                                               >> 0x0000001fU))))))) 
              >> 1U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[5U] 
        = ((0xfffff001U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[5U]) 
           | (0x00000ffeU & (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c0)
                               ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[6U]
                               : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move)
                                   ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                       << 0x00000014U) 
                                      | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                         >> 0x0000000cU))
                                   : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                       << 0x0000001fU) 
                                      | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                         >> 1U)))) 
                             << 1U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[5U] 
        = ((0x00000fffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[5U]) 
           | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c0)
                ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move)
                    ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[7U] 
                        << 9U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                  >> 0x00000017U)) : 
                   ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                     << 0x00000014U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                        >> 0x0000000cU)))) 
              << 0x0000000cU));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[6U] 
        = ((0xfffff000U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[6U]) 
           | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c0)
                ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                : ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move)
                    ? ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[7U] 
                        << 9U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                  >> 0x00000017U)) : 
                   ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                     << 0x00000014U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[5U] 
                                        >> 0x0000000cU)))) 
              >> 0x00000014U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[6U] 
        = ((0x00000fffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[6U]) 
           | ((IData)((((QData)((IData)(((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                                          ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                                          : ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[7U] 
                                              << 9U) 
                                             | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                >> 0x00000017U))))) 
                        << 0x0000000bU) | (QData)((IData)(
                                                          (0x000007ffU 
                                                           & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                                                               ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[6U]
                                                               : 
                                                              ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                                << 0x00000014U) 
                                                               | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                                  >> 0x0000000cU)))))))) 
              << 0x0000000cU));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__que_next[7U] 
        = (0x007fffffU & (((IData)((((QData)((IData)(
                                                     ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                                                       ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                                                       : 
                                                      ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[7U] 
                                                        << 9U) 
                                                       | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                          >> 0x00000017U))))) 
                                     << 0x0000000bU) 
                                    | (QData)((IData)(
                                                      (0x000007ffU 
                                                       & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                                                           ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[6U]
                                                           : 
                                                          ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                            << 0x00000014U) 
                                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                              >> 0x0000000cU)))))))) 
                           >> 0x00000014U) | ((IData)(
                                                      ((((QData)((IData)(
                                                                         ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                                                                           ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]
                                                                           : 
                                                                          ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[7U] 
                                                                            << 9U) 
                                                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                                              >> 0x00000017U))))) 
                                                         << 0x0000000bU) 
                                                        | (QData)((IData)(
                                                                          (0x000007ffU 
                                                                           & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_c1)
                                                                               ? vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[6U]
                                                                               : 
                                                                              ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                                                << 0x00000014U) 
                                                                               | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_7[6U] 
                                                                                >> 0x0000000cU))))))) 
                                                       >> 0x00000020U)) 
                                              << 0x0000000cU)));
}

void Vtb_top___024root___nba_comb__TOP__0(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_comb__TOP__0\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_top__DOT__flow_stats__DOT__hit_4 = 
        ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_valid) 
         & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_flow) 
            == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_flow)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rec_waddr 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)
            ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow)
            : vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U]);
    if ((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_own))) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[2U];
    } else {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[0U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[0U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[1U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[1U];
        vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[2U] 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[2U];
    }
}

void Vtb_top___024root___nba_sequent__TOP__3(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_sequent__TOP__3\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__others;
    tb_top__DOT__flow_engine__DOT__others = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35 = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36 = 0;
    // Body
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__rate_sum__v0] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__rate_sum__v0;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[vlSelfRef.__VdlyDim0__tb_top__DOT__flow_engine__DOT__rate_sum__v1] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__rate_sum__v1;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v2) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[0U] = 0U;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v3) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[1U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[2U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[3U] = 0U;
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command 
        = vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_command;
    vlSelfRef.port_rate = (((QData)((IData)(((vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[3U] 
                                              << 0x0000000aU) 
                                             | vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[2U]))) 
                            << 0x00000014U) | (QData)((IData)(
                                                              ((vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[1U] 
                                                                << 0x0000000aU) 
                                                               | vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[0U]))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__read_done 
        = ((IData)(vlSelfRef.rst_n) & (8U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__kind_7)));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s2_valid 
        = ((IData)(vlSelfRef.rst_n) && (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_valid));
    if (vlSelfRef.rst_n) {
        if (vlSelfRef.tb_top__DOT__flow_engine__DOT__copy_read) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k 
                = (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U]);
        } else if (((IData)(vlSelfRef.bus_we) & (0U 
                                                 == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)))) {
            if ((0U != (IData)(vlSelfRef.bus_addr))) {
                if ((4U == (IData)(vlSelfRef.bus_addr))) {
                    vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k 
                        = (0x000001ffU & vlSelfRef.bus_wdata);
                }
            }
        }
    } else {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k = 0U;
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
        = vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[0U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U] 
        = vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[1U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[2U] 
        = vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__probe_config[2U];
    vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state 
        = vlSelfRef.__Vdly__tb_top__DOT__flow_engine__DOT__h_state;
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_valid 
        = ((IData)(vlSelfRef.rst_n) && (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__p_k = 
        (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U]);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__p_port 
        = (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                 >> 9U));
    if ((3U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command))) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__w_burst 
            = (0x000fffffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                               << 0x00000014U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                                                  >> 0x0000000cU)));
        vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port 
            = (3U & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                      << 0x00000017U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                                         >> 9U)));
    } else {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__w_burst 
            = (0x000fffffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_burst);
        vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port 
            = (3U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_port));
    }
    vlSelfRef.tb_top__DOT__flow_engine__DOT__w_moved 
        = (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_port) 
            != (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                      >> 9U))) | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_k) 
                                   != (0x000001ffU 
                                       & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U])) 
                                  | (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_base) 
                                      != (0x00003fffU 
                                          & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U] 
                                             >> 0x0000000cU))) 
                                     | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__reg_size) 
                                        != (0x00003fffU 
                                            & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[2U] 
                                                << 6U) 
                                               | (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[1U] 
                                                  >> 0x0000001aU)))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__copy_read 
        = ((5U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)) 
           & (1U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request 
        = ((1U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)) 
           | (6U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port_base 
        = (0x000007ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum
                          [vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port] 
                          - (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port) 
                              == (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                                        >> 9U))) ? 
                             (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U])
                              : 0U)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request));
    tb_top__DOT__flow_engine__DOT__others = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request)) 
                                             & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid 
        = ((IData)(vlSelfRef.rst_n) && (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_fse) 
                                         | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm)) 
                                        | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_read)));
    vlSelfRef.df_ready = ((IData)(tb_top__DOT__flow_engine__DOT__others) 
                          & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_ok));
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36 
        = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_ok)) 
           & (IData)(tb_top__DOT__flow_engine__DOT__others));
    vlSelfRef.cm_ready = ((IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36) 
                          & (IData)(vlSelfRef.cm_valid));
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35 
        = ((~ (IData)(vlSelfRef.cm_valid)) & (IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36));
    vlSelfRef.adm_ready = ((IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35) 
                           & ((~ (IData)(vlSelfRef.gr_valid)) 
                              & ((~ ((0U != (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)) 
                                     & ((IData)(vlSelfRef.adm_flow) 
                                        == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__flow_number)))) 
                                 & (IData)(vlSelfRef.adm_valid))));
    vlSelfRef.gr_ready = ((IData)(tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35) 
                          & (IData)(vlSelfRef.gr_valid));
}

void Vtb_top___024root___nba_sequent__TOP__4(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_sequent__TOP__4\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_top__DOT__flow_engine__DOT__kind_7 
        = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U];
}

void Vtb_top___024root___nba_comb__TOP__1(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_comb__TOP__1\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_top__DOT__flow_stats__DOT__fse_ok;
    tb_top__DOT__flow_stats__DOT__fse_ok = 0;
    CData/*0:0*/ tb_top__DOT__flow_stats__DOT__qm_ok;
    tb_top__DOT__flow_stats__DOT__qm_ok = 0;
    // Body
    vlSelfRef.tb_top__DOT__flow_engine__DOT__w_line_base 
        = (0x00000fffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__line_rate) 
                          - (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U])));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__take_read 
        = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid) 
               & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_flow) 
                  == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow)))) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_wait));
    tb_top__DOT__flow_stats__DOT__fse_ok = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid) 
                                                & ((0x000003ffU 
                                                    & (vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out 
                                                       >> 0x0000000dU)) 
                                                   == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow)))) 
                                            & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out_valid));
    tb_top__DOT__flow_stats__DOT__qm_ok = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid) 
                                               & ((0x000003ffU 
                                                   & (vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out 
                                                      >> 0x0000000dU)) 
                                                  == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow)))) 
                                           & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out_valid));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__take_fse 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT____VdfgRegularize_hb2c4341a_0_1) 
           & ((~ ((IData)(tb_top__DOT__flow_stats__DOT__qm_ok) 
                  & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__prefer_qm))) 
              & (IData)(tb_top__DOT__flow_stats__DOT__fse_ok)));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT____VdfgRegularize_hb2c4341a_0_1) 
           & ((IData)(tb_top__DOT__flow_stats__DOT__qm_ok) 
              & ((~ (IData)(tb_top__DOT__flow_stats__DOT__fse_ok)) 
                 | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__prefer_qm))));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_load 
        = (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_wr) 
            != (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_rd)) 
           & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out_valid)) 
              | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_fse)));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__event_word 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm)
            ? vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out
            : vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out);
    vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_load 
        = (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_wr) 
            != (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_rd)) 
           & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out_valid)) 
              | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm)));
}

void Vtb_top___024root___nba_sequent__TOP__5(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_sequent__TOP__5\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v0) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v0;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v1) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v1;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v2) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v2;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v3) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v3;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v4) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v4;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v5) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v5;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v6) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v6;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v7) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v7;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v8) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[8U] 
            = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v8;
    }
    if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v9) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U] = 0U;
        vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[8U] = 0U;
    }
}

void Vtb_top___024root___nba_comb__TOP__2(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___nba_comb__TOP__2\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.tb_top__DOT__flow_engine__DOT__same_7 
        = ((0U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U]) 
           & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[6U] 
              == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[4U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__same_9 
        = ((0U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[8U]) 
           & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[8U] 
              == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[4U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__same_1 
        = ((0U != vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U]) 
           & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[6U] 
              == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[5U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__gr_ok 
        = (IData)(((4U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                   & (4U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_ok 
        = ((5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
           & ((~ vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U]) 
              & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                 >> 0x0000001eU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__void_now 
        = (((((((IData)(vlSelfRef.gr_ready) & ((7U 
                                                == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U]) 
                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U] 
                                                  == (IData)(vlSelfRef.gr_flow)))) 
               << 4U) | ((((IData)(vlSelfRef.gr_ready) 
                           & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U]) 
                              & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[6U] 
                                 == (IData)(vlSelfRef.gr_flow)))) 
                          << 3U) | (((IData)(vlSelfRef.gr_ready) 
                                     & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
                                        & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[5U] 
                                           == (IData)(vlSelfRef.gr_flow)))) 
                                    << 2U))) | ((((IData)(vlSelfRef.gr_ready) 
                                                  & ((7U 
                                                      == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U]) 
                                                     & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[4U] 
                                                        == (IData)(vlSelfRef.gr_flow)))) 
                                                 << 1U) 
                                                | ((IData)(vlSelfRef.gr_ready) 
                                                   & ((7U 
                                                       == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U]) 
                                                      & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[3U] 
                                                         == (IData)(vlSelfRef.gr_flow)))))) 
            << 4U) | (((((IData)(vlSelfRef.gr_ready) 
                         & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U]) 
                            & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[2U] 
                               == (IData)(vlSelfRef.gr_flow)))) 
                        << 3U) | (((IData)(vlSelfRef.gr_ready) 
                                   & ((7U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U]) 
                                      & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[1U] 
                                         == (IData)(vlSelfRef.gr_flow)))) 
                                  << 2U)) | ((((IData)(vlSelfRef.gr_ready) 
                                               & ((7U 
                                                   == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U]) 
                                                  & (vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[0U] 
                                                     == (IData)(vlSelfRef.gr_flow)))) 
                                              << 1U) 
                                             | ((IData)(vlSelfRef.gr_ready) 
                                                & ((7U 
                                                    == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind)) 
                                                   & ((IData)(vlSelfRef.gr_flow) 
                                                      == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_flow)))))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_place 
        = ((~ vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[5U]) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_ok));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__place 
        = (((~ vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U]) 
            & ((3U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
               & ((0U == (0x00003fffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[2U] 
                                          << 8U) | 
                                         (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                                          >> 0x00000018U)))) 
                  & (((3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                             >> 0x00000016U)) == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__on_chip)) 
                     & (3U != (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__on_chip)))))) 
           | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_place));
}

void Vtb_top___024root___eval_nba(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_nba\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__fse_ok;
    __Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__fse_ok = 0;
    CData/*0:0*/ __Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__qm_ok;
    __Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__qm_ok = 0;
    // Body
    if ((1ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_top___024root___nba_sequent__TOP__0(vlSelf);
    }
    if ((3ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_top___024root___nba_sequent__TOP__1(vlSelf);
    }
    if ((1ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_top___024root___nba_sequent__TOP__2(vlSelf);
    }
    if ((3ULL & vlSelfRef.__VnbaTriggered[0U])) {
        vlSelfRef.tb_top__DOT__flow_stats__DOT__hit_4 
            = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_valid) 
               & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_flow) 
                  == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_flow)));
        vlSelfRef.tb_top__DOT__flow_engine__DOT__rec_waddr 
            = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)
                ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow)
                : vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U]);
        if ((2U & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_own))) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[0U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[0U];
            vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[1U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[1U];
            vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[2U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__write_config[2U];
        } else {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[0U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[0U];
            vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[1U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[1U];
            vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg2[2U] 
                = vlSelfRef.tb_top__DOT__flow_engine__DOT__cfg_q[2U];
        }
    }
    if ((3ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_top___024root___nba_sequent__TOP__3(vlSelf);
    }
    if ((1ULL & vlSelfRef.__VnbaTriggered[0U])) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__kind_7 
            = vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U];
    }
    if ((3ULL & vlSelfRef.__VnbaTriggered[0U])) {
        vlSelfRef.tb_top__DOT__flow_engine__DOT__w_line_base 
            = (0x00000fffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__line_rate) 
                              - (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U])));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__take_read 
            = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid) 
                   & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_flow) 
                      == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow)))) 
               & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_wait));
        __Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__fse_ok 
            = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid) 
                   & ((0x000003ffU & (vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out 
                                      >> 0x0000000dU)) 
                      == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow)))) 
               & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out_valid));
        __Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__qm_ok 
            = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid) 
                   & ((0x000003ffU & (vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out 
                                      >> 0x0000000dU)) 
                      == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow)))) 
               & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out_valid));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__take_fse 
            = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT____VdfgRegularize_hb2c4341a_0_1) 
               & ((~ (__Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__qm_ok 
                      & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__prefer_qm))) 
                  & __Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__fse_ok));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm 
            = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT____VdfgRegularize_hb2c4341a_0_1) 
               & (__Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__qm_ok 
                  & ((~ (IData)(__Vinline__nba_comb__TOP__1_tb_top__DOT__flow_stats__DOT__fse_ok)) 
                     | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__prefer_qm))));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_load 
            = (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_wr) 
                != (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_rd)) 
               & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out_valid)) 
                  | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_fse)));
        vlSelfRef.tb_top__DOT__flow_stats__DOT__event_word 
            = ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm)
                ? vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out
                : vlSelfRef.tb_top__DOT__flow_stats__DOT__fse_out);
        vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_load 
            = (((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_wr) 
                != (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_rd)) 
               & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__qm_out_valid)) 
                  | (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__take_qm)));
    }
    if ((3ULL & vlSelfRef.__VnbaTriggered[0U])) {
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v0) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v0;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v1) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v1;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v2) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v2;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v3) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v3;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v4) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v4;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v5) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v5;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v6) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v6;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v7) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v7;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v8) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[8U] 
                = vlSelfRef.__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v8;
        }
        if (vlSelfRef.__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v9) {
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[0U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[1U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[2U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[3U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[4U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[6U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[7U] = 0U;
            vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[8U] = 0U;
        }
    }
    if ((3ULL & vlSelfRef.__VnbaTriggered[0U])) {
        Vtb_top___024root___nba_comb__TOP__2(vlSelf);
    }
}

void Vtb_top___024root___trigger_orInto__act_vec_vec(VlUnpacked<QData/*63:0*/, 1> &out, const VlUnpacked<QData/*63:0*/, 1> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___trigger_orInto__act_vec_vec\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        out[n] = (out[n] | in[n]);
        n = ((IData)(1U) + n);
    } while ((0U >= n));
}

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_top___024root___dump_triggers__act(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag);
#endif  // VL_DEBUG

bool Vtb_top___024root___eval_phase__act(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_phase__act\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    Vtb_top___024root___eval_triggers_vec__act(vlSelf);
#ifdef VL_DEBUG
    if (VL_UNLIKELY(vlSymsp->_vm_contextp__->debug())) {
        Vtb_top___024root___dump_triggers__act(vlSelfRef.__VactTriggered, "act"s);
    }
#endif
    Vtb_top___024root___trigger_orInto__act_vec_vec(vlSelfRef.__VnbaTriggered, vlSelfRef.__VactTriggered);
    return (0U);
}

void Vtb_top___024root___trigger_clear__act(VlUnpacked<QData/*63:0*/, 1> &out) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___trigger_clear__act\n"); );
    // Locals
    IData/*31:0*/ n;
    // Body
    n = 0U;
    do {
        out[n] = 0ULL;
        n = ((IData)(1U) + n);
    } while ((1U > n));
}

bool Vtb_top___024root___eval_phase__nba(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_phase__nba\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __VnbaExecute;
    // Body
    __VnbaExecute = Vtb_top___024root___trigger_anySet__act(vlSelfRef.__VnbaTriggered);
    if (__VnbaExecute) {
        Vtb_top___024root___eval_nba(vlSelf);
        Vtb_top___024root___trigger_clear__act(vlSelfRef.__VnbaTriggered);
    }
    return (__VnbaExecute);
}

void Vtb_top___024root___eval(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*31:0*/ __VicoIterCount;
    IData/*31:0*/ __VnbaIterCount;
    // Body
    __VicoIterCount = 0U;
    vlSelfRef.__VicoFirstIteration = 1U;
    do {
        if (VL_UNLIKELY(((0x00000064U < __VicoIterCount)))) {
#ifdef VL_DEBUG
            Vtb_top___024root___dump_triggers__ico(vlSelfRef.__VicoTriggered, "ico"s);
#endif
            VL_FATAL_MT("tb_top.v", 5, "", "DIDNOTCONVERGE: Input combinational region did not converge after '--converge-limit' of 100 tries");
        }
        __VicoIterCount = ((IData)(1U) + __VicoIterCount);
        vlSelfRef.__VicoPhaseResult = Vtb_top___024root___eval_phase__ico(vlSelf);
        vlSelfRef.__VicoFirstIteration = 0U;
    } while (vlSelfRef.__VicoPhaseResult);
    __VnbaIterCount = 0U;
    do {
        if (VL_UNLIKELY(((0x00000064U < __VnbaIterCount)))) {
#ifdef VL_DEBUG
            Vtb_top___024root___dump_triggers__act(vlSelfRef.__VnbaTriggered, "nba"s);
#endif
            VL_FATAL_MT("tb_top.v", 5, "", "DIDNOTCONVERGE: NBA region did not converge after '--converge-limit' of 100 tries");
        }
        __VnbaIterCount = ((IData)(1U) + __VnbaIterCount);
        vlSelfRef.__VactIterCount = 0U;
        do {
            if (VL_UNLIKELY(((0x00000064U < vlSelfRef.__VactIterCount)))) {
#ifdef VL_DEBUG
                Vtb_top___024root___dump_triggers__act(vlSelfRef.__VactTriggered, "act"s);
#endif
                VL_FATAL_MT("tb_top.v", 5, "", "DIDNOTCONVERGE: Active region did not converge after '--converge-limit' of 100 tries");
            }
            vlSelfRef.__VactIterCount = ((IData)(1U) 
                                         + vlSelfRef.__VactIterCount);
            vlSelfRef.__VactPhaseResult = Vtb_top___024root___eval_phase__act(vlSelf);
        } while (vlSelfRef.__VactPhaseResult);
        vlSelfRef.__VnbaPhaseResult = Vtb_top___024root___eval_phase__nba(vlSelf);
    } while (vlSelfRef.__VnbaPhaseResult);
}

#ifdef VL_DEBUG
void Vtb_top___024root___eval_debug_assertions(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_debug_assertions\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if (VL_UNLIKELY(((vlSelfRef.clk & 0xfeU)))) {
        Verilated::overWidthError("clk");
    }
    if (VL_UNLIKELY(((vlSelfRef.rst_n & 0xfeU)))) {
        Verilated::overWidthError("rst_n");
    }
    if (VL_UNLIKELY(((vlSelfRef.adm_valid & 0xfeU)))) {
        Verilated::overWidthError("adm_valid");
    }
    if (VL_UNLIKELY(((vlSelfRef.adm_flow & 0xfc00U)))) {
        Verilated::overWidthError("adm_flow");
    }
    if (VL_UNLIKELY(((vlSelfRef.adm_length & 0xf800U)))) {
        Verilated::overWidthError("adm_length");
    }
    if (VL_UNLIKELY(((vlSelfRef.cm_valid & 0xfeU)))) {
        Verilated::overWidthError("cm_valid");
    }
    if (VL_UNLIKELY(((vlSelfRef.cm_flow & 0xfc00U)))) {
        Verilated::overWidthError("cm_flow");
    }
    if (VL_UNLIKELY(((vlSelfRef.cm_length & 0xf800U)))) {
        Verilated::overWidthError("cm_length");
    }
    if (VL_UNLIKELY(((vlSelfRef.df_valid & 0xfeU)))) {
        Verilated::overWidthError("df_valid");
    }
    if (VL_UNLIKELY(((vlSelfRef.df_flow & 0xfc00U)))) {
        Verilated::overWidthError("df_flow");
    }
    if (VL_UNLIKELY(((vlSelfRef.df_length & 0xf800U)))) {
        Verilated::overWidthError("df_length");
    }
    if (VL_UNLIKELY(((vlSelfRef.df_bad & 0xfeU)))) {
        Verilated::overWidthError("df_bad");
    }
    if (VL_UNLIKELY(((vlSelfRef.gr_valid & 0xfeU)))) {
        Verilated::overWidthError("gr_valid");
    }
    if (VL_UNLIKELY(((vlSelfRef.gr_flow & 0xfc00U)))) {
        Verilated::overWidthError("gr_flow");
    }
    if (VL_UNLIKELY(((vlSelfRef.bus_we & 0xfcU)))) {
        Verilated::overWidthError("bus_we");
    }
    if (VL_UNLIKELY(((vlSelfRef.bus_re & 0xfcU)))) {
        Verilated::overWidthError("bus_re");
    }
}
#endif  // VL_DEBUG
