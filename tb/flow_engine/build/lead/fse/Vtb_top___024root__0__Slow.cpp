// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Design implementation internals
// See Vtb_top.h for the primary calling header

#include "Vtb_top__pch.h"

VL_ATTR_COLD void Vtb_top___024root___eval_static(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_static\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*20:0*/ __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over = 0;
    IData/*20:0*/ __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x = 0;
    IData/*20:0*/ __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y = 0;
    IData/*20:0*/ __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z = 0;
    IData/*20:0*/ __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum = 0;
    IData/*20:0*/ __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry = 0;
    IData/*20:0*/ __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over = 0;
    // Body
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over = 0;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x = 0;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y = 0;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z = 0;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum = 0;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry = 0;
    __Vinline__eval_static__TOP_tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over = 0;
    vlSelfRef.__Vtrigprevexpr___TOP__clk__0 = vlSelfRef.clk;
    vlSelfRef.__Vtrigprevexpr___TOP__rst_n__0 = vlSelfRef.rst_n;
}

VL_ATTR_COLD void Vtb_top___024root___eval_static__TOP(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_static__TOP\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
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
    // Body
    tb_top__DOT__flow_engine__DOT__ring_add__Vstatic__over = 0;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__x = 0;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__y = 0;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__z = 0;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__sum = 0;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__carry = 0;
    tb_top__DOT__flow_engine__DOT__ring_add_csa__Vstatic__over = 0;
}

VL_ATTR_COLD void Vtb_top___024root___eval_initial__TOP(Vtb_top___024root* vlSelf);

VL_ATTR_COLD void Vtb_top___024root___eval_initial(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_initial\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    Vtb_top___024root___eval_initial__TOP(vlSelf);
}

VL_ATTR_COLD void Vtb_top___024root___eval_initial__TOP(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_initial__TOP\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.hd_remove = 0U;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[0U] = 0x01f40147a0000000ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[1U] = 0x01f40147a0041890ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[2U] = 0x00fa00a3d0083121ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[3U] = 0x00a6ab17e00c49b2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[4U] = 0x007d0051e0106243ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[5U] = 0x0064004180147ad3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[6U] = 0x0053558bf0189364ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[7U] = 0x00476de5a01cabf5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[8U] = 0x003e8028f020c486ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[9U] = 0x00378e5d4024dd16ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[10U] = 0x00320020c028f5a7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[11U] = 0x002d747ae02d0e38ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[12U] = 0x0029aac5f03126c9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[13U] = 0x0026764090353f5aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[14U] = 0x0023b6f2d03957eaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[15U] = 0x0021556b203d707bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[16U] = 0x001f40147041890cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[17U] = 0x001d697ca045a19dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[18U] = 0x001bc72ea049ba2dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[19U] = 0x001a50e8d04dd2beULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[20U] = 0x001900106051eb4fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[21U] = 0x0017cf4c805603e0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[22U] = 0x0016ba3d705a1c70ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[23U] = 0x0015bd45e05e3501ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[24U] = 0x0014d562f0624d92ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[25U] = 0x0014000d10666623ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[26U] = 0x00133b20406a7eb4ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[27U] = 0x001284c9c06e9744ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[28U] = 0x0011db796072afd5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[29U] = 0x00113dd65076c866ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[30U] = 0x0010aab5907ae0f7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[31U] = 0x00102112d07ef987ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[32U] = 0x000fa00a30831218ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[33U] = 0x000f26d3a0872aa9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[34U] = 0x000eb4be508b433aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[35U] = 0x000e492de08f5bcbULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[36U] = 0x000de3975093745bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[37U] = 0x000d837e70978cecULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[38U] = 0x000d2874609ba57dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[39U] = 0x000cd215809fbe0eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[40U] = 0x000c800830a3d69eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[41U] = 0x000c31fb80a7ef2fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[42U] = 0x000be7a640ac07c0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[43U] = 0x000ba0c620b02051ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[44U] = 0x000b5d1eb0b438e1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[45U] = 0x000b1c7900b85172ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[46U] = 0x000adea2f0bc6a03ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[47U] = 0x000aa36e70c08294ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[48U] = 0x000a6ab170c49b25ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[49U] = 0x000a344560c8b3b5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[50U] = 0x000a000680cccc46ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[51U] = 0x0009cdd430d0e4d7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[52U] = 0x00099d9020d4fd68ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[53U] = 0x00096f1e50d915f8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[54U] = 0x00094264e0dd2e89ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[55U] = 0x0009174bc0e1471aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[56U] = 0x0008edbcb0e55fabULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[57U] = 0x0008c5a2f0e9783bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[58U] = 0x00089eeb20ed90ccULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[59U] = 0x0008798360f1a95dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[60U] = 0x0008555ac0f5c1eeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[61U] = 0x00083261b0f9da7fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[62U] = 0x0008108960fdf30fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[63U] = 0x0007efc421020ba0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[64U] = 0x0007d00511062431ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[65U] = 0x0007b140110a3cc2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[66U] = 0x00079369d10e5552ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[67U] = 0x0007767781126de3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[68U] = 0x00075a5f21168674ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[69U] = 0x00073f17411a9f05ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[70U] = 0x00072496f11eb796ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[71U] = 0x00070ad5b122d026ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[72U] = 0x0006f1cba126e8b7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[73U] = 0x0006d971312b0148ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[74U] = 0x0006c1bf312f19d9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[75U] = 0x0006aaaf01333269ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[76U] = 0x0006943a31374afaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[77U] = 0x00067e5ab13b638bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[78U] = 0x0006690ac13f7c1cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[79U] = 0x00065444f14394acULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[80U] = 0x000640041147ad3dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[81U] = 0x00062c43414bc5ceULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[82U] = 0x000618fdc14fde5fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[83U] = 0x0006062f2153f6f0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[84U] = 0x0005f3d321580f80ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[85U] = 0x0005e1e5b15c2811ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[86U] = 0x0005d063116040a2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[87U] = 0x0005bf4771645933ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[88U] = 0x0005ae8f516871c3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[89U] = 0x00059e37716c8a54ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[90U] = 0x00058e3c8170a2e5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[91U] = 0x00057e9b8174bb76ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[92U] = 0x00056f517178d406ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[93U] = 0x0005605b917cec97ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[94U] = 0x000551b731810528ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[95U] = 0x00054361c1851db9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[96U] = 0x00053558b189364aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[97U] = 0x00052799c18d4edaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[98U] = 0x00051a22b191676bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[99U] = 0x00050cf131957ffcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[100U] = 0x000500034199988dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[101U] = 0x0004f356e19db11dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[102U] = 0x0004e6ea11a1c9aeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[103U] = 0x0004dabb11a5e23fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[104U] = 0x0004cec811a9fad0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[105U] = 0x0004c30f41ae1361ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[106U] = 0x0004b78f21b22bf1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[107U] = 0x0004ac4601b64482ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[108U] = 0x0004a13271ba5d13ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[109U] = 0x00049652d1be75a4ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[110U] = 0x00048ba5e1c28e34ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[111U] = 0x0004812a21c6a6c5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[112U] = 0x000476de51cabf56ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[113U] = 0x00046cc131ced7e7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[114U] = 0x000462d171d2f077ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[115U] = 0x0004590df1d70908ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[116U] = 0x00044f7591db2199ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[117U] = 0x0004460721df3a2aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[118U] = 0x00043cc1b1e352bbULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[119U] = 0x000433a411e76b4bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[120U] = 0x00042aad61eb83dcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[121U] = 0x000421dca1ef9c6dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[122U] = 0x00041930d1f3b4feULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[123U] = 0x000410a921f7cd8eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[124U] = 0x00040844b1fbe61fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[125U] = 0x0004000291fffeb0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[126U] = 0x0003f7e212041741ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[127U] = 0x0003efe252082fd1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[128U] = 0x0003e802820c4862ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[129U] = 0x0003e042021060f3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[130U] = 0x0003d8a002147984ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[131U] = 0x0003d11be2189215ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[132U] = 0x0003c9b4e21caaa5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[133U] = 0x0003c26a6220c336ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[134U] = 0x0003bb3bc224dbc7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[135U] = 0x0003b4285228f458ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[136U] = 0x0003ad2f922d0ce8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[137U] = 0x0003a650d2312579ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[138U] = 0x00039f8ba2353e0aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[139U] = 0x000398df5239569bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[140U] = 0x0003924b723d6f2cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[141U] = 0x00038bcf724187bcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[142U] = 0x0003856ad245a04dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[143U] = 0x00037f1d2249b8deULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[144U] = 0x000378e5d24dd16fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[145U] = 0x000372c47251e9ffULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[146U] = 0x00036cb892560290ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[147U] = 0x000366c1c25a1b21ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[148U] = 0x000360df925e33b2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[149U] = 0x00035b11a2624c42ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[150U] = 0x00035557826664d3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[151U] = 0x00034fb0c26a7d64ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[152U] = 0x00034a1d126e95f5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[153U] = 0x0003449c1272ae86ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[154U] = 0x00033f2d5276c716ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[155U] = 0x000339d0927adfa7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[156U] = 0x00033485627ef838ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[157U] = 0x00032f4b728310c9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[158U] = 0x00032a2272872959ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[159U] = 0x0003250a128b41eaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[160U] = 0x00032002028f5a7bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[161U] = 0x00031b09f293730cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[162U] = 0x00031621a2978b9dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[163U] = 0x00031148a29ba42dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[164U] = 0x00030c7ee29fbcbeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[165U] = 0x000307c3e2a3d54fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[166U] = 0x0003031792a7ede0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[167U] = 0x0002fe7982ac0670ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[168U] = 0x0002f9e992b01f01ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[169U] = 0x0002f56762b43792ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[170U] = 0x0002f0f2d2b85023ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[171U] = 0x0002ec8ba2bc68b3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[172U] = 0x0002e83182c08144ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[173U] = 0x0002e3e442c499d5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[174U] = 0x0002dfa3b2c8b266ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[175U] = 0x0002db6f92cccaf7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[176U] = 0x0002d747a2d0e387ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[177U] = 0x0002d32bc2d4fc18ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[178U] = 0x0002cf1bb2d914a9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[179U] = 0x0002cb1742dd2d3aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[180U] = 0x0002c71e42e145caULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[181U] = 0x0002c33072e55e5bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[182U] = 0x0002bf4dc2e976ecULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[183U] = 0x0002bb75e2ed8f7dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[184U] = 0x0002b7a8b2f1a80dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[185U] = 0x0002b3e612f5c09eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[186U] = 0x0002b02dc2f9d92fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[187U] = 0x0002ac7fb2fdf1c0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[188U] = 0x0002a8db93020a51ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[189U] = 0x0002a541630622e1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[190U] = 0x0002a1b0e30a3b72ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[191U] = 0x00029e29e30e5403ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[192U] = 0x00029aac53126c94ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[193U] = 0x0002973813168524ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[194U] = 0x000293cce31a9db5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[195U] = 0x0002906ab31eb646ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[196U] = 0x00028d115322ced7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[197U] = 0x000289c0b326e768ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[198U] = 0x00028678932afff8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[199U] = 0x00028338f32f1889ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[200U] = 0x00028001a333311aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[201U] = 0x00027cd2833749abULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[202U] = 0x000279ab733b623bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[203U] = 0x0002768c533f7accULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[204U] = 0x000273750343935dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[205U] = 0x000270658347abeeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[206U] = 0x00026d5d834bc47eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[207U] = 0x00026a5d134fdd0fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[208U] = 0x000267640353f5a0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[209U] = 0x0002647243580e31ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[210U] = 0x00026187a35c26c2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[211U] = 0x00025ea423603f52ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[212U] = 0x00025bc7936457e3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[213U] = 0x000258f1e3687074ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[214U] = 0x00025623036c8905ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[215U] = 0x0002535ad370a195ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[216U] = 0x000250993374ba26ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[217U] = 0x00024dde1378d2b7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[218U] = 0x00024b29637ceb48ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[219U] = 0x0002487b138103d8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[220U] = 0x000245d2f3851c69ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[221U] = 0x00024330f38934faULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[222U] = 0x00024095138d4d8bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[223U] = 0x00023dff2391661cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[224U] = 0x00023b6f23957eacULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[225U] = 0x000238e50399973dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[226U] = 0x00023660939dafceULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[227U] = 0x000233e1d3a1c85fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[228U] = 0x00023168b3a5e0efULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[229U] = 0x00022ef523a9f980ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[230U] = 0x00022c86f3ae1211ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[231U] = 0x00022a1e33b22aa2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[232U] = 0x000227bac3b64333ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[233U] = 0x0002255c93ba5bc3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[234U] = 0x0002230393be7454ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[235U] = 0x000220afb3c28ce5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[236U] = 0x00021e60d3c6a576ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[237U] = 0x00021c16f3cabe06ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[238U] = 0x000219d203ced697ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[239U] = 0x00021791f3d2ef28ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[240U] = 0x00021556b3d707b9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[241U] = 0x0002132023db2049ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[242U] = 0x000210ee53df38daULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[243U] = 0x00020ec113e3516bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[244U] = 0x00020c9863e769fcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[245U] = 0x00020a7443eb828dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[246U] = 0x0002085493ef9b1dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[247U] = 0x0002063943f3b3aeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[248U] = 0x0002042253f7cc3fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[249U] = 0x0002020fb3fbe4d0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[250U] = 0x0002000143fffd60ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[251U] = 0x0001fdf7140415f1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[252U] = 0x0001fbf104082e82ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[253U] = 0x0001f9ef140c4713ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[254U] = 0x0001f7f124105fa3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[255U] = 0x0001f5f734147834ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[256U] = 0x0001f401441890c5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[257U] = 0x0001f20f341ca956ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[258U] = 0x0001f0210420c1e7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[259U] = 0x0001ee36a424da77ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[260U] = 0x0001ec500428f308ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[261U] = 0x0001ea6d242d0b99ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[262U] = 0x0001e88df431242aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[263U] = 0x0001e6b264353cbaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[264U] = 0x0001e4da7439554bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[265U] = 0x0001e306143d6ddcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[266U] = 0x0001e1353441866dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[267U] = 0x0001df67d4459efeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[268U] = 0x0001dd9de449b78eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[269U] = 0x0001dbd7544dd01fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[270U] = 0x0001da142451e8b0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[271U] = 0x0001d85454560141ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[272U] = 0x0001d697c45a19d1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[273U] = 0x0001d4de845e3262ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[274U] = 0x0001d32864624af3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[275U] = 0x0001d17584666384ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[276U] = 0x0001cfc5d46a7c14ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[277U] = 0x0001ce19346e94a5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[278U] = 0x0001cc6fa472ad36ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[279U] = 0x0001cac93476c5c7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[280U] = 0x0001c925b47ade58ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[281U] = 0x0001c785447ef6e8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[282U] = 0x0001c5e7b4830f79ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[283U] = 0x0001c44d2487280aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[284U] = 0x0001c2b5648b409bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[285U] = 0x0001c120948f592bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[286U] = 0x0001bf8e949371bcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[287U] = 0x0001bdff54978a4dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[288U] = 0x0001bc72e49ba2deULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[289U] = 0x0001bae9349fbb6fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[290U] = 0x0001b96234a3d3ffULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[291U] = 0x0001b7dde4a7ec90ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[292U] = 0x0001b65c44ac0521ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[293U] = 0x0001b4dd44b01db2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[294U] = 0x0001b360e4b43642ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[295U] = 0x0001b1e714b84ed3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[296U] = 0x0001b06fc4bc6764ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[297U] = 0x0001aefb14c07ff5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[298U] = 0x0001ad88d4c49885ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[299U] = 0x0001ac1914c8b116ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[300U] = 0x0001aaabc4ccc9a7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[301U] = 0x0001a940e4d0e238ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[302U] = 0x0001a7d864d4fac9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[303U] = 0x0001a67244d91359ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[304U] = 0x0001a50e84dd2beaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[305U] = 0x0001a3ad24e1447bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[306U] = 0x0001a24e04e55d0cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[307U] = 0x0001a0f134e9759cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[308U] = 0x00019f96a4ed8e2dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[309U] = 0x00019e3e54f1a6beULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[310U] = 0x00019ce844f5bf4fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[311U] = 0x00019b9464f9d7dfULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[312U] = 0x00019a42b4fdf070ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[313U] = 0x000198f325020901ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[314U] = 0x000197a5b5062192ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[315U] = 0x0001965a650a3a23ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[316U] = 0x00019511350e52b3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[317U] = 0x000193ca15126b44ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[318U] = 0x00019285051683d5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[319U] = 0x00019142051a9c66ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[320U] = 0x00019001051eb4f6ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[321U] = 0x00018ec20522cd87ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[322U] = 0x00018d84f526e618ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[323U] = 0x00018c49e52afea9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[324U] = 0x00018b10d52f173aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[325U] = 0x000189d995332fcaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[326U] = 0x000188a45537485bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[327U] = 0x00018770f53b60ecULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[328U] = 0x0001863f753f797dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[329U] = 0x0001850fc543920dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[330U] = 0x000183e1f547aa9eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[331U] = 0x000182b5f54bc32fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[332U] = 0x0001818bc54fdbc0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[333U] = 0x000180636553f450ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[334U] = 0x00017f3cc5580ce1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[335U] = 0x00017e17e55c2572ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[336U] = 0x00017cf4c5603e03ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[337U] = 0x00017bd365645694ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[338U] = 0x00017ab3b5686f24ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[339U] = 0x00017995b56c87b5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[340U] = 0x000178796570a046ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[341U] = 0x0001775ec574b8d7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[342U] = 0x00017645d578d167ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[343U] = 0x0001752e757ce9f8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[344U] = 0x00017418c5810289ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[345U] = 0x00017304a5851b1aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[346U] = 0x000171f2258933aaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[347U] = 0x000170e1358d4c3bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[348U] = 0x00016fd1d59164ccULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[349U] = 0x00016ec405957d5dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[350U] = 0x00016db7c59995eeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[351U] = 0x00016cad059dae7eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[352U] = 0x00016ba3d5a1c70fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[353U] = 0x00016a9c15a5dfa0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[354U] = 0x00016995e5a9f831ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[355U] = 0x0001689125ae10c1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[356U] = 0x0001678dd5b22952ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[357U] = 0x0001668c05b641e3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[358U] = 0x0001658ba5ba5a74ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[359U] = 0x0001648ca5be7305ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[360U] = 0x0001638f25c28b95ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[361U] = 0x00016292f5c6a426ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[362U] = 0x0001619835cabcb7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[363U] = 0x0001609ee5ced548ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[364U] = 0x00015fa6e5d2edd8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[365U] = 0x00015eb035d70669ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[366U] = 0x00015dbaf5db1efaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[367U] = 0x00015cc6f5df378bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[368U] = 0x00015bd455e3501bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[369U] = 0x00015ae305e768acULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[370U] = 0x000159f305eb813dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[371U] = 0x0001590455ef99ceULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[372U] = 0x00015816e5f3b25fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[373U] = 0x0001572ab5f7caefULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[374U] = 0x0001563fd5fbe380ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[375U] = 0x0001555635fffc11ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[376U] = 0x0001546dc60414a2ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[377U] = 0x00015386a6082d32ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[378U] = 0x000152a0b60c45c3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[379U] = 0x000151bbf6105e54ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[380U] = 0x000150d8761476e5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[381U] = 0x00014ff616188f75ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[382U] = 0x00014f14f61ca806ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[383U] = 0x00014e34f620c097ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[384U] = 0x00014d562624d928ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[385U] = 0x00014c788628f1b9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[386U] = 0x00014b9c062d0a49ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[387U] = 0x00014ac0a63122daULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[388U] = 0x000149e676353b6bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[389U] = 0x0001490d563953fcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[390U] = 0x00014835563d6c8cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[391U] = 0x0001475e7641851dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[392U] = 0x00014688a6459daeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[393U] = 0x000145b3f649b63fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[394U] = 0x000144e0564dced0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[395U] = 0x0001440dc651e760ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[396U] = 0x0001433c4655fff1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[397U] = 0x0001426bd65a1882ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[398U] = 0x0001419c765e3113ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[399U] = 0x000140ce266249a3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[400U] = 0x00014000d6666234ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[401U] = 0x00013f34866a7ac5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[402U] = 0x00013e69466e9356ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[403U] = 0x00013d9ef672abe6ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[404U] = 0x00013cd5b676c477ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[405U] = 0x00013c0d767add08ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[406U] = 0x00013b46267ef599ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[407U] = 0x00013a7fd6830e2aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[408U] = 0x000139ba868726baULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[409U] = 0x000138f6268b3f4bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[410U] = 0x00013832c68f57dcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[411U] = 0x000137704693706dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[412U] = 0x000136aec69788fdULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[413U] = 0x000135ee369ba18eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[414U] = 0x0001352e869fba1fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[415U] = 0x0001346fd6a3d2b0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[416U] = 0x000133b206a7eb41ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[417U] = 0x000132f516ac03d1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[418U] = 0x0001323926b01c62ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[419U] = 0x0001317e06b434f3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[420U] = 0x000130c3d6b84d84ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[421U] = 0x0001300a86bc6614ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[422U] = 0x00012f5216c07ea5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[423U] = 0x00012e9a76c49736ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[424U] = 0x00012de3c6c8afc7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[425U] = 0x00012d2df6ccc857ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[426U] = 0x00012c78f6d0e0e8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[427U] = 0x00012bc4d6d4f979ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[428U] = 0x00012b1186d9120aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[429U] = 0x00012a5f06dd2a9bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[430U] = 0x000129ad66e1432bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[431U] = 0x000128fc96e55bbcULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[432U] = 0x0001284c96e9744dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[433U] = 0x0001279d66ed8cdeULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[434U] = 0x000126ef06f1a56eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[435U] = 0x0001264176f5bdffULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[436U] = 0x00012594b6f9d690ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[437U] = 0x000124e8b6fdef21ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[438U] = 0x0001243d870207b1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[439U] = 0x0001239317062042ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[440U] = 0x000122e9770a38d3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[441U] = 0x00012240970e5164ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[442U] = 0x00012198771269f5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[443U] = 0x000120f127168285ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[444U] = 0x0001204a871a9b16ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[445U] = 0x00011fa4b71eb3a7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[446U] = 0x00011eff9722cc38ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[447U] = 0x00011e5b3726e4c8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[448U] = 0x00011db7972afd59ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[449U] = 0x00011d14a72f15eaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[450U] = 0x00011c7287332e7bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[451U] = 0x00011bd10737470cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[452U] = 0x00011b30473b5f9cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[453U] = 0x00011a90473f782dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[454U] = 0x000119f0e74390beULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[455U] = 0x000119524747a94fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[456U] = 0x000118b4574bc1dfULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[457U] = 0x00011817174fda70ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[458U] = 0x0001177a9753f301ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[459U] = 0x000116deb7580b92ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[460U] = 0x00011643775c2422ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[461U] = 0x000115a8f7603cb3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[462U] = 0x0001150f17645544ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[463U] = 0x00011475e7686dd5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[464U] = 0x000113dd676c8666ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[465U] = 0x0001134587709ef6ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[466U] = 0x000112ae4774b787ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[467U] = 0x00011217b778d018ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[468U] = 0x00011181c77ce8a9ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[469U] = 0x000110ec87810139ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[470U] = 0x00011057d78519caULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[471U] = 0x00010fc3d789325bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[472U] = 0x00010f30678d4aecULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[473U] = 0x00010e9da791637cULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[474U] = 0x00010e0b77957c0dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[475U] = 0x00010d79f799949eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[476U] = 0x00010ce9079dad2fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[477U] = 0x00010c58b7a1c5c0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[478U] = 0x00010bc8f7a5de50ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[479U] = 0x00010b39d7a9f6e1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[480U] = 0x00010aab57ae0f72ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[481U] = 0x00010a1d67b22803ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[482U] = 0x0001099017b64093ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[483U] = 0x0001090357ba5924ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[484U] = 0x0001087727be71b5ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[485U] = 0x000107eb87c28a46ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[486U] = 0x0001076087c6a2d7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[487U] = 0x000106d617cabb67ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[488U] = 0x0001064c37ced3f8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[489U] = 0x000105c2e7d2ec89ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[490U] = 0x0001053a27d7051aULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[491U] = 0x000104b1f7db1daaULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[492U] = 0x0001042a47df363bULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[493U] = 0x000103a337e34eccULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[494U] = 0x0001031ca7e7675dULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[495U] = 0x00010296a7eb7fedULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[496U] = 0x0001021127ef987eULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[497U] = 0x0001018c37f3b10fULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[498U] = 0x00010107d7f7c9a0ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[499U] = 0x00010083f7fbe231ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[500U] = 0x00010000a7fffac1ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[501U] = 0x0000ff7dd8041352ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[502U] = 0x0000fefb88082be3ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[503U] = 0x0000fe79c80c4474ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[504U] = 0x0000fdf888105d04ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[505U] = 0x0000fd77c8147595ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[506U] = 0x0000fcf788188e26ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[507U] = 0x0000fc77c81ca6b7ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[508U] = 0x0000fbf89820bf47ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[509U] = 0x0000fb79d824d7d8ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[510U] = 0x0000fafb9828f069ULL;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[511U] = 0x0000fa7de82d08faULL;
}

VL_ATTR_COLD void Vtb_top___024root___eval_final(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_final\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
}

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_top___024root___dump_triggers__stl(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag);
#endif  // VL_DEBUG
VL_ATTR_COLD bool Vtb_top___024root___eval_phase__stl(Vtb_top___024root* vlSelf);

VL_ATTR_COLD void Vtb_top___024root___eval_settle(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_settle\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    IData/*31:0*/ __VstlIterCount;
    // Body
    __VstlIterCount = 0U;
    vlSelfRef.__VstlFirstIteration = 1U;
    do {
        if (VL_UNLIKELY(((0x00000064U < __VstlIterCount)))) {
#ifdef VL_DEBUG
            Vtb_top___024root___dump_triggers__stl(vlSelfRef.__VstlTriggered, "stl"s);
#endif
            VL_FATAL_MT("tb_top.v", 5, "", "DIDNOTCONVERGE: Settle region did not converge after '--converge-limit' of 100 tries");
        }
        __VstlIterCount = ((IData)(1U) + __VstlIterCount);
        vlSelfRef.__VstlPhaseResult = Vtb_top___024root___eval_phase__stl(vlSelf);
        vlSelfRef.__VstlFirstIteration = 0U;
    } while (vlSelfRef.__VstlPhaseResult);
}

VL_ATTR_COLD void Vtb_top___024root___eval_triggers_vec__stl(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_triggers_vec__stl\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    vlSelfRef.__VstlTriggered[0U] = ((0xfffffffffffffffeULL 
                                      & vlSelfRef.__VstlTriggered[0U]) 
                                     | (IData)((IData)(vlSelfRef.__VstlFirstIteration)));
}

VL_ATTR_COLD bool Vtb_top___024root___trigger_anySet__stl(const VlUnpacked<QData/*63:0*/, 1> &in);

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_top___024root___dump_triggers__stl(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___dump_triggers__stl\n"); );
    // Body
    if ((1U & (~ (IData)(Vtb_top___024root___trigger_anySet__stl(triggers))))) {
        VL_DBG_MSGS("         No '" + tag + "' region triggers active\n");
    }
    if ((1U & (IData)(triggers[0U]))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 0 is active: Internal 'stl' trigger - first iteration\n");
    }
}
#endif  // VL_DEBUG

VL_ATTR_COLD bool Vtb_top___024root___trigger_anySet__stl(const VlUnpacked<QData/*63:0*/, 1> &in) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___trigger_anySet__stl\n"); );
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

VL_ATTR_COLD void Vtb_top___024root___stl_sequent__TOP__0(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___stl_sequent__TOP__0\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__open_slot;
    tb_top__DOT__flow_engine__DOT__open_slot = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT__others;
    tb_top__DOT__flow_engine__DOT__others = 0;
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
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_35 = 0;
    CData/*0:0*/ tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36;
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_36 = 0;
    CData/*0:0*/ tb_top__DOT__flow_stats__DOT__fse_ok;
    tb_top__DOT__flow_stats__DOT__fse_ok = 0;
    CData/*0:0*/ tb_top__DOT__flow_stats__DOT__qm_ok;
    tb_top__DOT__flow_stats__DOT__qm_ok = 0;
    CData/*3:0*/ __Vtableidx1;
    __Vtableidx1 = 0;
    // Body
    vlSelfRef.port_rate = (((QData)((IData)(((vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[3U] 
                                              << 0x0000000aU) 
                                             | vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[2U]))) 
                            << 0x00000014U) | (QData)((IData)(
                                                              ((vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[1U] 
                                                                << 0x0000000aU) 
                                                               | vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum[0U]))));
    vlSelfRef.fse_clearing = vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__host_write 
        = ((9U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind)) 
           | (0x0aU == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__arb_kind)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__p_k = 
        (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U]);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__p_port 
        = (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                 >> 9U));
    vlSelfRef.stats_clearing = vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active;
    vlSelfRef.tb_top__DOT__flow_engine__DOT__stat_first 
        = ((0x07ffU < (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_count))
            ? 0x07ffU : (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_stat_count));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__w_bmin 
        = (0x00001fffU & ((IData)(0x0c0cU) + ((0x00000fffU 
                                               & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_refill 
                                                  >> 0x00000010U)) 
                                              + (0U 
                                                 != 
                                                 (0x0000ffffU 
                                                  & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_refill)))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_refill 
        = (1U & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)) 
                 & (~ vlSelfRef.now)));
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
    vlSelfRef.tb_top__DOT__flow_engine__DOT__early 
        = (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
             << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                       >> 0x00000018U)) - ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_window) 
                                           << 8U));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__w_line_base 
        = (0x00000fffU & ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__line_rate) 
                          - (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U])));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__copy_read 
        = ((5U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)) 
           & (1U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_command)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__command_write 
        = ((IData)(vlSelfRef.bus_we) & (1U == (IData)(vlSelfRef.bus_addr)));
    vlSelfRef.bus_ack = (((IData)(vlSelfRef.tb_top__DOT____Vcellout__flow_stats__bus_ack) 
                          << 1U) | (IData)(vlSelfRef.tb_top__DOT____Vcellout__flow_engine__bus_ack));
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
    vlSelfRef.tb_top__DOT__flow_engine__DOT__rec_waddr 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)
            ? (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_flow)
            : vlSelfRef.tb_top__DOT__flow_engine__DOT__op_flow[7U]);
    vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_trig 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_place_head) 
           | ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_move) 
              | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rw_sched)));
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
    vlSelfRef.tb_top__DOT__flow_stats__DOT__hit_4 = 
        ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_valid) 
         & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s1_flow) 
            == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s3_flow)));
    __Vtableidx1 = (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_conform) 
                     << 3U) | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__out_cause_flags));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__out_cause 
        = Vtb_top__ConstPool__TABLE_h4eed689a_0[__Vtableidx1];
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
    vlSelfRef.tb_top__DOT__flow_engine__DOT__d_from_a 
        = (0x000fffffffffffffULL & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U])) 
                                     << 0x00000014U) 
                                    + vlSelfRef.tb_top__DOT__flow_engine__DOT__product_7));
    vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_8 
        = ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_cfg_fill))) 
           & vlSelfRef.tb_top__DOT__flow_engine__DOT__cap_7);
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__fin_t3 
        = (0x000fffffffffffffULL & (((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rt_ok))) 
                                     & (((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_e_retime)) 
                                         << 0x00000014U) 
                                        + vlSelfRef.tb_top__DOT__flow_engine__DOT__product_7)) 
                                    | ((- (QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rw_sched))) 
                                       & ((QData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_e_retime)) 
                                          << 0x00000014U))));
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
    vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_ok 
        = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__drain_valid) 
               | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fill_busy))) 
           & (IData)(vlSelfRef.df_valid));
    vlSelfRef.tb_top__DOT__flow_stats__DOT__read_wait 
        = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active)) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_pending));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request 
        = ((1U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)) 
           | (6U == (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__h_state)));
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
    vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_17 
        = ((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_pending_dec))) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__n_pending_dec));
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_21 
        = ((- (IData)((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok))) 
           & vlSelfRef.tb_top__DOT__flow_engine__DOT__n_used_sub);
    tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_27 
        = (1U & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_gr_ok)) 
                 & (~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_ring_zero))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__ev_head 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_hu_ok) 
           | (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_rt_ok));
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
    tb_top__DOT__flow_engine__DOT__open_slot = (1U 
                                                & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__sweep_active)) 
                                                   & vlSelfRef.now));
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__a_later 
        = VL_GTS_III(32, 0U, (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[2U] 
                                << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                                          >> 0x00000018U)) 
                              - vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]));
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__a_later 
        = VL_GTS_III(32, 0U, (((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[2U] 
                                << 8U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                                          >> 0x00000018U)) 
                              - vlSelfRef.tb_top__DOT__flow_engine__DOT__op_time[6U]));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__conform_q 
        = ((0x000fffffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[1U] 
                            << 0x00000010U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_8[0U] 
                                               >> 0x00000010U))) 
           >= (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_7));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__conform_q 
        = ((0x000fffffU & ((vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[1U] 
                            << 0x00000010U) | (vlSelfRef.tb_top__DOT__flow_engine__DOT__pol_pre[0U] 
                                               >> 0x00000010U))) 
           >= (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__layer1_7));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port_base 
        = (0x000007ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__rate_sum
                          [vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port] 
                          - (((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__w_port) 
                              == (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U] 
                                        >> 9U))) ? 
                             (0x000001ffU & vlSelfRef.tb_top__DOT__flow_engine__DOT__probe_config[0U])
                              : 0U)));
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
    vlSelfRef.tb_top__DOT__flow_stats__DOT__take_read 
        = ((~ ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_valid) 
               & ((IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_flow) 
                  == (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__s0_flow)))) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_wait));
    vlSelfRef.tb_top__DOT__flow_stats__DOT____VdfgRegularize_hb2c4341a_0_1 
        = (1U & ((~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__sweep_active)) 
                 & (~ (IData)(vlSelfRef.tb_top__DOT__flow_stats__DOT__read_wait))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__hlen_match 
        = ((0x000007ffU & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                           >> 3U)) == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_length[5U]);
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
    vlSelfRef.tb_top__DOT__flow_engine__DOT__gr_ok 
        = (IData)(((4U == (6U & vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U])) 
                   & (4U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U])));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__on_chip 
        = (3U & ((0U != (3U & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[1U] 
                               >> 1U))) + ((vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[5U] 
                                            << 1U) 
                                           | (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                                              >> 0x0000001fU))));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_ok 
        = ((5U == vlSelfRef.tb_top__DOT__flow_engine__DOT__op_kind[5U]) 
           & ((~ vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[0U]) 
              & (vlSelfRef.tb_top__DOT__flow_engine__DOT__que_op[4U] 
                 >> 0x0000001eU)));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_head 
        = ((IData)(tb_top__DOT__flow_engine__DOT__open_slot) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid));
    vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37 
        = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__seq_valid)) 
           & (IData)(tb_top__DOT__flow_engine__DOT__open_slot));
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
    tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__admitted 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__d_adm_pre) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__conform_q));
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
    vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_place 
        = ((~ vlSelfRef.tb_top__DOT__flow_engine__DOT__op_bad[5U]) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__fl_ok));
    vlSelfRef.tb_top__DOT__flow_engine__DOT__take_host 
        = ((IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37) 
           & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request));
    tb_top__DOT__flow_engine__DOT__others = ((~ (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT__host_request)) 
                                             & (IData)(vlSelfRef.tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37));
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

VL_ATTR_COLD void Vtb_top___024root___eval_stl(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_stl\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    if ((1ULL & vlSelfRef.__VstlTriggered[0U])) {
        Vtb_top___024root___stl_sequent__TOP__0(vlSelf);
    }
}

VL_ATTR_COLD bool Vtb_top___024root___eval_phase__stl(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___eval_phase__stl\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Locals
    CData/*0:0*/ __VstlExecute;
    // Body
    Vtb_top___024root___eval_triggers_vec__stl(vlSelf);
#ifdef VL_DEBUG
    if (VL_UNLIKELY(vlSymsp->_vm_contextp__->debug())) {
        Vtb_top___024root___dump_triggers__stl(vlSelfRef.__VstlTriggered, "stl"s);
    }
#endif
    __VstlExecute = Vtb_top___024root___trigger_anySet__stl(vlSelfRef.__VstlTriggered);
    if (__VstlExecute) {
        Vtb_top___024root___eval_stl(vlSelf);
    }
    return (__VstlExecute);
}

bool Vtb_top___024root___trigger_anySet__ico(const VlUnpacked<QData/*63:0*/, 1> &in);

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_top___024root___dump_triggers__ico(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___dump_triggers__ico\n"); );
    // Body
    if ((1U & (~ (IData)(Vtb_top___024root___trigger_anySet__ico(triggers))))) {
        VL_DBG_MSGS("         No '" + tag + "' region triggers active\n");
    }
    if ((1U & (IData)(triggers[0U]))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 0 is active: Internal 'ico' trigger - first iteration\n");
    }
}
#endif  // VL_DEBUG

bool Vtb_top___024root___trigger_anySet__act(const VlUnpacked<QData/*63:0*/, 1> &in);

#ifdef VL_DEBUG
VL_ATTR_COLD void Vtb_top___024root___dump_triggers__act(const VlUnpacked<QData/*63:0*/, 1> &triggers, const std::string &tag) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___dump_triggers__act\n"); );
    // Body
    if ((1U & (~ (IData)(Vtb_top___024root___trigger_anySet__act(triggers))))) {
        VL_DBG_MSGS("         No '" + tag + "' region triggers active\n");
    }
    if ((1U & (IData)(triggers[0U]))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 0 is active: @(posedge clk)\n");
    }
    if ((1U & (IData)((triggers[0U] >> 1U)))) {
        VL_DBG_MSGS("         '" + tag + "' region trigger index 1 is active: @(negedge rst_n)\n");
    }
}
#endif  // VL_DEBUG

VL_ATTR_COLD void Vtb_top___024root___ctor_var_reset(Vtb_top___024root* vlSelf) {
    VL_DEBUG_IF(VL_DBG_MSGF("+    Vtb_top___024root___ctor_var_reset\n"); );
    Vtb_top__Syms* const __restrict vlSymsp VL_ATTR_UNUSED = vlSelf->vlSymsp;
    auto& vlSelfRef = std::ref(*vlSelf).get();
    // Body
    const uint64_t __VscopeHash = VL_MURMUR64_HASH(vlSelf->vlNamep);
    vlSelf->clk = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16707436170211756652ull);
    vlSelf->rst_n = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1638864771569018232ull);
    vlSelf->now = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 2222184855662659436ull);
    vlSelf->adm_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6222805945429280770ull);
    vlSelf->adm_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13034559214680765122ull);
    vlSelf->adm_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 4396288833259942418ull);
    vlSelf->adm_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 14874882355604329823ull);
    vlSelf->adm_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11611211631131077916ull);
    vlSelf->adm_cause = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 1429594748060090602ull);
    vlSelf->adm_addr = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 5204329503699630125ull);
    vlSelf->adm_time = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 11584781881629662767ull);
    vlSelf->cm_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10247673972299860370ull);
    vlSelf->cm_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17540623010245969984ull);
    vlSelf->cm_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 6465294119999761263ull);
    vlSelf->cm_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 4721942874110484592ull);
    vlSelf->cm_time = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 13718174637713810462ull);
    vlSelf->rr_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6677821115118303066ull);
    vlSelf->rr_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 13039757604500323542ull);
    vlSelf->rr_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 3381973192819999437ull);
    vlSelf->rr_addr = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 7137873915239378834ull);
    vlSelf->rr_fetch = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4638054329437510297ull);
    vlSelf->rr_fetch_addr = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 2449853639476078648ull);
    vlSelf->df_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11995067811866288146ull);
    vlSelf->df_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15822971416618397074ull);
    vlSelf->df_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 7205737871434128581ull);
    vlSelf->df_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 13223579959728249152ull);
    vlSelf->df_time = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 16084201726714610774ull);
    vlSelf->df_bad = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14534727696507063673ull);
    vlSelf->hd_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14277306622857190151ull);
    vlSelf->hd_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 11650502483115158199ull);
    vlSelf->hd_release = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 16970505582960984328ull);
    vlSelf->hd_deadline = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 9913809693319336476ull);
    vlSelf->hd_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 15609862174262067711ull);
    vlSelf->hd_remove = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15674093844995067600ull);
    vlSelf->gr_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11561473452056963311ull);
    vlSelf->gr_ready = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4712375106166592917ull);
    vlSelf->gr_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 2235251811891096081ull);
    vlSelf->port_rate = VL_SCOPED_RAND_RESET_Q(40, __VscopeHash, 9522557045445823298ull);
    vlSelf->st_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4193091506640666479ull);
    vlSelf->st_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 3648566996013962648ull);
    vlSelf->st_kind = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 2516693037726462085ull);
    vlSelf->st_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 15982782729186430711ull);
    vlSelf->bus_addr = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 18162486064740801888ull);
    vlSelf->bus_wdata = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 17397579172955395644ull);
    vlSelf->bus_we = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 11669214654233166897ull);
    vlSelf->bus_re = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 3572123491994349170ull);
    vlSelf->bus_rdata_fse = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 2902972385456659759ull);
    vlSelf->bus_rdata_stats = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 12024969175784199843ull);
    vlSelf->bus_ack = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 3975498337686664941ull);
    vlSelf->fse_clearing = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4384776535494950157ull);
    vlSelf->stats_clearing = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1350594965265197958ull);
    vlSelf->flow_stopped = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 825714121066636242ull);
    vlSelf->flow_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8381638466193476701ull);
    vlSelf->stats_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4166842584451990865ull);
    vlSelf->tb_top__DOT____Vcellout__flow_engine__bus_ack = 0;
    vlSelf->tb_top__DOT____Vcellout__flow_stats__bus_ack = 0;
    vlSelf->tb_top__DOT__flow_engine__DOT____Vlvbound_hb95de620__0 = 0;
    vlSelf->tb_top__DOT__flow_engine__DOT____Vlvbound_h5e31d5f5__0 = 0;
    vlSelf->tb_top__DOT__flow_engine__DOT__sweep_active = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3167765192082173130ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__sweep_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 6869507170989241244ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__host_request = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6567537298865913852ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__take_refill = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1410891393739151606ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__fill_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1124723890578989803ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__take_head = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3882839442278628228ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__take_host = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10599745282774237219ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__arb_kind = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 10383304620186085370ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__arb_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 13877430937839596371ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__arb_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 12663881597129827473ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__arb_time = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 13446964184998115000ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__arb_bad = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16046133873190093182ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__fill_busy = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1843700611425987239ull);
    for (int __Vi0 = 0; __Vi0 < 9; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__op_kind[__Vi0] = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 16739327971868573228ull);
    }
    for (int __Vi0 = 0; __Vi0 < 9; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__op_flow[__Vi0] = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 6462286130914667124ull);
    }
    for (int __Vi0 = 0; __Vi0 < 7; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__op_length[__Vi0] = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 1305300592457260781ull);
    }
    for (int __Vi0 = 0; __Vi0 < 7; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__op_time[__Vi0] = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 5100001757700129506ull);
    }
    for (int __Vi0 = 0; __Vi0 < 6; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__op_bad[__Vi0] = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15036158724712963441ull);
    }
    for (int __Vi0 = 0; __Vi0 < 8; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__op_void[__Vi0] = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17607988748629499937ull);
    }
    vlSelf->tb_top__DOT__flow_engine__DOT__void_now = VL_SCOPED_RAND_RESET_I(9, __VscopeHash, 6592407249367981533ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__host_write = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7216723062327320902ull);
    for (int __Vi0 = 0; __Vi0 < 1024; ++__Vi0) {
        VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg_mem[__Vi0], __VscopeHash, 14337422153692279368ull);
    }
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg_mem_q, __VscopeHash, 1553663651506139368ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg_q, __VscopeHash, 16141110317676105559ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__cfg_own = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 10792796797454403507ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg2, __VscopeHash, 8125862522152469698ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__layer1_2 = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 610825261763066843ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__words_2 = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 762744563615300651ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__rom_data = VL_SCOPED_RAND_RESET_Q(57, __VscopeHash, 15943002983835331250ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__rom_q = VL_SCOPED_RAND_RESET_Q(57, __VscopeHash, 852005883213916939ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg3, __VscopeHash, 4109360546570517591ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg4, __VscopeHash, 3086577227874943068ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg5, __VscopeHash, 2424433485127275599ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg6, __VscopeHash, 1536540807234758614ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__cfg7, __VscopeHash, 15960704574078483550ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__layer1_3 = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 10493480122215269629ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__layer1_4 = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 14100102917204884473ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__layer1_5 = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 8740214238496018771ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__layer1_6 = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 12647129764195265263ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__layer1_7 = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 7609113632271181417ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__words_3 = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 16065177885049310613ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__words_4 = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 10485965527423885240ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__words_5 = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 2480878104520193493ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__words_6 = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 14957640035447948289ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__words_7 = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 17538864578037929417ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__region_3 = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 9964852289754409407ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__region_4 = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 15605266343460909164ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__region_5 = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 8947803754825290376ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__limit_4 = VL_SCOPED_RAND_RESET_I(21, __VscopeHash, 6877408687760226352ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__limit_5 = VL_SCOPED_RAND_RESET_I(21, __VscopeHash, 9718166868079412172ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__limit_6 = VL_SCOPED_RAND_RESET_I(21, __VscopeHash, 14396164136443462671ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__cap_5 = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 17986255641111259154ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__cap_6 = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 10072280167729175533ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__cap_7 = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 342323054480749509ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__capi_5 = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 13775720620735140539ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__capi_6 = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 16878353067672058528ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__capi_7 = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 13254281316659749333ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__refill_5 = VL_SCOPED_RAND_RESET_I(28, __VscopeHash, 6988899975939560381ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__refill_6 = VL_SCOPED_RAND_RESET_I(28, __VscopeHash, 979269810864292244ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__refill_7 = VL_SCOPED_RAND_RESET_I(28, __VscopeHash, 584586236833315668ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__t_x1 = VL_SCOPED_RAND_RESET_I(29, __VscopeHash, 10932909850373390652ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__t_x3 = VL_SCOPED_RAND_RESET_I(31, __VscopeHash, 6783579730318532482ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__t_x5 = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 11696049694694159287ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__t_x7 = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 13268544240459562068ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__digit0_5 = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 15330607336987628436ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__digit1_5 = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 5557566430527858554ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__digit2_5 = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 9428652623422089847ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__digit3_5 = VL_SCOPED_RAND_RESET_I(7, __VscopeHash, 13457574255514144051ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__sum_low = VL_SCOPED_RAND_RESET_Q(35, __VscopeHash, 10478505311895035750ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__sum_high = VL_SCOPED_RAND_RESET_Q(40, __VscopeHash, 11733596706266180348ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__product_7 = VL_SCOPED_RAND_RESET_Q(40, __VscopeHash, 3613544383672352873ull);
    for (int __Vi0 = 0; __Vi0 < 1024; ++__Vi0) {
        VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__pol_mem[__Vi0], __VscopeHash, 17632391873472001162ull);
    }
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__pol_mem_q, __VscopeHash, 18401331068323881358ull);
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__pol_q, __VscopeHash, 2133499561837658720ull);
    for (int __Vi0 = 0; __Vi0 < 1024; ++__Vi0) {
        VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_mem[__Vi0], __VscopeHash, 9150949904316174899ull);
    }
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_mem_q, __VscopeHash, 3707276488776864934ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_q, __VscopeHash, 3019111341381581344ull);
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__pol_8, __VscopeHash, 17893761923046492380ull);
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__pol_9, __VscopeHash, 61099170289825952ull);
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__pol_10, __VscopeHash, 889295572084893290ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_8, __VscopeHash, 15523032666385081531ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_9, __VscopeHash, 3996453562763837469ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_10, __VscopeHash, 10501892187646394156ull);
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__pol_pre, __VscopeHash, 14982966037432699187ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__match_level = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 7687213245953923704ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__match_finish = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 6301415807554208234ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__match_2 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9303604380172090411ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__match_3 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18015602571390690750ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__match_4 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3840988656335386707ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__match_q2 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5259458977603248958ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__match_q4 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10436595999731785149ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__rec_waddr = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 8486645305525489779ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__same_7 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17923382922124026410ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__same_9 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3525008290244381891ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__same_1 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13750450365397131884ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_op, __VscopeHash, 495399065790137304ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__now_6 = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 1348694231246416045ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__neg_region_6 = VL_SCOPED_RAND_RESET_I(21, __VscopeHash, 8236401070341603856ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__on_chip = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 3847391763744655408ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__hlen_match = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12270277961793194220ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__room_ring = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4138336997534747724ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__gr_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7040759135881967253ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__fl_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13305016597745215420ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__fl_place = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9158291648089012501ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__place = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16472524092542823545ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_7, __VscopeHash, 12459798875923488358ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__kind_7 = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 3953038123472202324ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__k_refill = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7542651563540116654ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__k_admit = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3707274610561488562ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__k_commit = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2788112328263752363ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__k_clear = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6479974252386957029ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_adm_room = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 5603204896427739923ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_cause3 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12884572666711770108ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_rate0 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15112479285528793035ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_cm_keep = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9765394628513189810ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_gr_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15746809350274342311ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_gr_move = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1914145638865982407ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_gr_fetch = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3200920477820717132ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_fl_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17597291626764779015ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_fl_stop = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11374311046627325312ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_fl_chain = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18195405847389454745ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_hu_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3003683447159795035ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_rt_ok = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4623312474685374321ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_rw_sched = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3587650168719836403ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_ring_zero = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13661047830467815712ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_place = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3429592011274225769ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_place_head = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6785040519265788987ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_place_c0 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8458136880125185498ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_place_c1 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10158601608045745150ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_pending_dec = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14542335483396878618ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_q_sched = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15931179844656038674ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_q_wait = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 12878549471484527029ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_adm_pre = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14099435161712700987ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_rate_other = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14055318743866027719ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_finish_keep = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6954554548274312111ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_level_keep = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6186693114090476757ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_cfg_fill = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 9069836034135106476ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_cfg_cap = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7345911867437109123ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_frames_inc = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 6397459327442740392ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_frames_dec = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 12414317358633755272ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_pending_inc = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 1961636981624725108ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_pending_dec = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 12292711795516612454ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_used_add = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 13830127474939118241ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_used_sub = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 11032589226026933907ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_wptr = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 17766913213880436462ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_rptr = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 3927838244811456950ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_fptr = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 13878337132056515291ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_rptr_data = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 10818414456921069512ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_c0words = VL_SCOPED_RAND_RESET_I(8, __VscopeHash, 10534043234723712849ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_e_retime = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 1134862280605227335ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__n_stop_count = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 13929660556773680000ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__now_7 = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 13352378245968364490ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__back_7 = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 1056866732814518410ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__d_from_a = VL_SCOPED_RAND_RESET_Q(52, __VscopeHash, 15121978652415333686ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__que_next, __VscopeHash, 9792055988162085695ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__ev_head = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2299746410173048491ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__ev_trig = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16271532654207012103ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__ev_trig_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 11555054669520016257ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__seq_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11811647999859252058ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__seq_kind = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 12762538264917696978ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__seq_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 11558377806347173701ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__seq_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 14506533375613131509ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__seq_time = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 14395683788592473905ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_adm = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8128519645453354970ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_cause_flags = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 11918080565156469313ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_conform = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15721531548667581415ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_stat_admit = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7296175538189863319ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_wptr = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 3859821051426525324ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_read = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7779623401534126472ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_read_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 229894712258540204ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_read_offset = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 7184277520069603329ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_fetch = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6371693695207071325ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_fetch_offset = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 11735847440377822997ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_head = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 88457870623395379ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 6987329351682358827ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_stat = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17735250080690231363ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_stat_count = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 1454610602956307579ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_stop = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18440377155197586932ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_base = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 1663194977733426877ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_window = VL_SCOPED_RAND_RESET_I(12, __VscopeHash, 3686031774018667473ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_now = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 6238290036824037301ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__out_cause = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 18120400545142187217ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__early = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 13362885094515490701ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__drain_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1273909087716545814ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__drain_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 3062467854758209544ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__drain_count = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 6776891650730705202ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__stat_first = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 730298689682628310ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__h_state = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 3339030808804357319ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__h_command = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 2560290152258700630ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__h_wait = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 2361899589945300841ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__flow_number = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 3692057739164754687ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__status_busy = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1152653465212284544ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__status_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15278600278044483991ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__status_refused = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 2161947833747828401ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__status_cause = VL_SCOPED_RAND_RESET_I(3, __VscopeHash, 12933202281111731261ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__flow_time = VL_SCOPED_RAND_RESET_I(32, __VscopeHash, 17929147744016545475ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__reg_k = VL_SCOPED_RAND_RESET_I(9, __VscopeHash, 13020240523700749360ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__reg_port = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 7013987440431689951ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__reg_enable = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13060668251860014233ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__reg_burst = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 12525019237788609636ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__reg_window = VL_SCOPED_RAND_RESET_I(12, __VscopeHash, 16396560444340544191ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__reg_base = VL_SCOPED_RAND_RESET_I(14, __VscopeHash, 17559731286596405146ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__reg_size = VL_SCOPED_RAND_RESET_I(14, __VscopeHash, 17440662873922008570ull);
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__shown_pol, __VscopeHash, 3566898702026300765ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__shown_que, __VscopeHash, 16790621140581164248ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__probe_config, __VscopeHash, 13283888580497362487ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__probe_refill = VL_SCOPED_RAND_RESET_I(28, __VscopeHash, 6001025619616078078ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__probe_live = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17874569991433878134ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__probe_empty = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15347044740318218758ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__sum_port = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 11500950159110076075ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__sum_line = VL_SCOPED_RAND_RESET_I(12, __VscopeHash, 8523498917419694158ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__burst_min = VL_SCOPED_RAND_RESET_I(13, __VscopeHash, 15545179171753662682ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__new_sum_old = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 8287801172827812873ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__new_sum_new = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 15638346730442130059ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__check_rates = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 274220494558687245ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__check_moved = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 3506454783479306060ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__check_burst = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 173116615846931465ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__write_config, __VscopeHash, 2678414164758451924ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__write_kind = VL_SCOPED_RAND_RESET_I(4, __VscopeHash, 1944680756187269307ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__write_enabling = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 4864988011747706849ull);
    for (int __Vi0 = 0; __Vi0 < 4; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__rate_sum[__Vi0] = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 10994911117084944405ull);
    }
    VL_SCOPED_RAND_RESET_W(88, vlSelf->tb_top__DOT__flow_engine__DOT__read_pol, __VscopeHash, 11722214477239992850ull);
    VL_SCOPED_RAND_RESET_W(247, vlSelf->tb_top__DOT__flow_engine__DOT__read_que, __VscopeHash, 5511359367807698079ull);
    VL_SCOPED_RAND_RESET_W(72, vlSelf->tb_top__DOT__flow_engine__DOT__read_config, __VscopeHash, 13031201982827983334ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__read_refill = VL_SCOPED_RAND_RESET_I(28, __VscopeHash, 6058218834557542990ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__read_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 18357248068735974373ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__p_k = VL_SCOPED_RAND_RESET_I(9, __VscopeHash, 4449039950614822966ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__p_port = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 17929744284657914798ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__line_rate = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 4836769704692603677ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__w_port = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 8475157060975880214ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__w_port_base = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 11867830876402855048ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__w_line_base = VL_SCOPED_RAND_RESET_I(12, __VscopeHash, 17111900728502388943ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__w_bmin = VL_SCOPED_RAND_RESET_I(13, __VscopeHash, 17786649846388308033ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__w_burst = VL_SCOPED_RAND_RESET_I(20, __VscopeHash, 2837760850491886379ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__w_moved = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15840934078037437644ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__command_write = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7159611993806628374ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__copy_read = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17450454825821811660ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__conform_q = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13331153869192940088ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__level_next = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 10602710293441287031ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__g_pol__BRA__0__KET____DOT__finish_next = VL_SCOPED_RAND_RESET_Q(52, __VscopeHash, 15511710749082574624ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__conform_q = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 8507844606893909636ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__level_next = VL_SCOPED_RAND_RESET_Q(36, __VscopeHash, 4012163624072504253ull);
    vlSelf->tb_top__DOT__flow_engine__DOT__g_pol__BRA__1__KET____DOT__finish_next = VL_SCOPED_RAND_RESET_Q(52, __VscopeHash, 2266886687654243361ull);
    vlSelf->tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_8 = 0;
    vlSelf->tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_17 = 0;
    vlSelf->tb_top__DOT__flow_engine__DOT____VdfgRegularize_hff433ace_0_37 = 0;
    for (int __Vi0 = 0; __Vi0 < 512; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_engine__DOT__rate_rom__DOT__table_q[__Vi0] = VL_SCOPED_RAND_RESET_Q(57, __VscopeHash, 14396694900434587814ull);
    }
    vlSelf->tb_top__DOT__flow_stats__DOT__sweep_active = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6751101406555407428ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__sweep_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 3608029213042732436ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s0_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15479298157986607817ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s1_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10540459106607420747ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s2_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15831927473764205000ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s3_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 1417685613677270180ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s4_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6114165356320495349ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s0_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 11477033466061381534ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s1_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 7357329291537743412ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s2_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 12357479283549184826ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s3_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 5712526794941004911ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s4_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 128804598831095981ull);
    for (int __Vi0 = 0; __Vi0 < 32; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_stats__DOT__fse_fifo[__Vi0] = VL_SCOPED_RAND_RESET_I(23, __VscopeHash, 7927107387013989849ull);
    }
    for (int __Vi0 = 0; __Vi0 < 32; ++__Vi0) {
        vlSelf->tb_top__DOT__flow_stats__DOT__qm_fifo[__Vi0] = VL_SCOPED_RAND_RESET_I(23, __VscopeHash, 9751239397911495965ull);
    }
    vlSelf->tb_top__DOT__flow_stats__DOT__fse_wr = VL_SCOPED_RAND_RESET_I(6, __VscopeHash, 5013359906303622533ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__fse_rd = VL_SCOPED_RAND_RESET_I(6, __VscopeHash, 1558565644303322438ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__qm_wr = VL_SCOPED_RAND_RESET_I(6, __VscopeHash, 13119722930813304533ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__qm_rd = VL_SCOPED_RAND_RESET_I(6, __VscopeHash, 7738353835009909772ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__fse_out_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11881602594456651820ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__qm_out_valid = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15256898494886161882ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__fse_out = VL_SCOPED_RAND_RESET_I(23, __VscopeHash, 13934957462584967978ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__qm_out = VL_SCOPED_RAND_RESET_I(23, __VscopeHash, 3621409419723785158ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__prefer_qm = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17218061113084747030ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__read_wait = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11260310807643571714ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__take_read = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7021556728534345535ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__take_fse = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 6115270207991154985ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__take_qm = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13283121015009080651ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__fse_load = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 11596726204403258652ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__qm_load = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7745147941710225058ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__event_word = VL_SCOPED_RAND_RESET_I(23, __VscopeHash, 18362134956186995985ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s0_read = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10487265594113686196ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s1_read = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 16181728995128382106ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s2_read = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 14787214037542490615ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s0_kind = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 12253946792575415155ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s1_kind = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 1454032879524996311ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s2_kind = VL_SCOPED_RAND_RESET_I(2, __VscopeHash, 11590942621366252486ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s0_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 17525556512717004778ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s1_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 16716780102133711960ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__s2_length = VL_SCOPED_RAND_RESET_I(11, __VscopeHash, 18240900499184208805ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__read_flow = VL_SCOPED_RAND_RESET_I(10, __VscopeHash, 13316334269039148587ull);
    for (int __Vi0 = 0; __Vi0 < 1024; ++__Vi0) {
        VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__table_mem[__Vi0], __VscopeHash, 1602064992609923702ull);
    }
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__table_mem_q, __VscopeHash, 118696007005682027ull);
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__table_q, __VscopeHash, 16569779712249730951ull);
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__word_3, __VscopeHash, 12289272670711784202ull);
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__word_4, __VscopeHash, 17129956911614841938ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__match_older = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 10051415431019298274ull);
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__older, __VscopeHash, 808576120773098107ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__hit_4 = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17372835973809663480ull);
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__operand, __VscopeHash, 16764702434812157125ull);
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__word_next, __VscopeHash, 18201296054310847421ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__read_pending = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 17143413652178252950ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__status_busy = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 7004596804576582789ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__status_done = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 13660591291931243981ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__status_refused = VL_SCOPED_RAND_RESET_I(1, __VscopeHash, 15643189588251478922ull);
    VL_SCOPED_RAND_RESET_W(224, vlSelf->tb_top__DOT__flow_stats__DOT__snapshot, __VscopeHash, 15085858084707285382ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__hold_conform = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 12206956788605597701ull);
    vlSelf->tb_top__DOT__flow_stats__DOT__hold_policed = VL_SCOPED_RAND_RESET_I(16, __VscopeHash, 17058433335619091685ull);
    vlSelf->tb_top__DOT__flow_stats__DOT____VdfgRegularize_hb2c4341a_0_1 = 0;
    vlSelf->__Vdly__tb_top__DOT__flow_engine__DOT__h_state = 0;
    VL_ZERO_RESET_W(72, vlSelf->__Vdly__tb_top__DOT__flow_engine__DOT__probe_config);
    vlSelf->__Vdly__tb_top__DOT__flow_engine__DOT__h_command = 0;
    vlSelf->__Vdly__tb_top__DOT__flow_engine__DOT__drain_count = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v0 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v0 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v1 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v1 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v2 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v2 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v3 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v3 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v4 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v4 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v5 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v5 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v6 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v6 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v7 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v7 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_kind__v8 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v8 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_kind__v9 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__rate_sum__v0 = 0;
    vlSelf->__VdlyDim0__tb_top__DOT__flow_engine__DOT__rate_sum__v0 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v0 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__rate_sum__v1 = 0;
    vlSelf->__VdlyDim0__tb_top__DOT__flow_engine__DOT__rate_sum__v1 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v2 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__rate_sum__v3 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v0 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v0 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v1 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v1 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v2 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v2 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v3 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v3 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v4 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v4 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v5 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v5 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v6 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v6 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v7 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v7 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_flow__v8 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_flow__v8 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v0 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v0 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v1 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v1 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v2 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v2 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v3 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v3 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v4 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v4 = 0;
    vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__op_bad__v5 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__op_bad__v5 = 0;
    VL_ZERO_RESET_W(88, vlSelf->__VdlyVal__tb_top__DOT__flow_engine__DOT__pol_mem__v0);
    vlSelf->__VdlyDim0__tb_top__DOT__flow_engine__DOT__pol_mem__v0 = 0;
    vlSelf->__VdlySet__tb_top__DOT__flow_engine__DOT__pol_mem__v0 = 0;
    for (int __Vi0 = 0; __Vi0 < 1; ++__Vi0) {
        vlSelf->__VstlTriggered[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 1; ++__Vi0) {
        vlSelf->__VicoTriggered[__Vi0] = 0;
    }
    for (int __Vi0 = 0; __Vi0 < 1; ++__Vi0) {
        vlSelf->__VactTriggered[__Vi0] = 0;
    }
    vlSelf->__Vtrigprevexpr___TOP__clk__0 = 0;
    vlSelf->__Vtrigprevexpr___TOP__rst_n__0 = 0;
    for (int __Vi0 = 0; __Vi0 < 1; ++__Vi0) {
        vlSelf->__VnbaTriggered[__Vi0] = 0;
    }
}
