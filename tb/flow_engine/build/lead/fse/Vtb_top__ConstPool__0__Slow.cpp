// Verilated -*- C++ -*-
// DESCRIPTION: Verilator output: Constant pool

#include "verilated.h"

extern const VlUnpacked<CData/*1:0*/, 16> Vtb_top__ConstPool__TABLE_h4eed689a_0 = {{
    1U, 1U, 1U, 1U, 3U, 3U, 3U, 3U,
    2U, 0U, 1U, 1U, 3U, 3U, 3U, 3U
}};
