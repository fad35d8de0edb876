// ===========================================================================
// Vmapper_top___024root.h : internal signals of the RTL model
// ===========================================================================
#ifndef NETLIST_VMAPPER_TOP_ROOT_H
#define NETLIST_VMAPPER_TOP_ROOT_H

#include "Vrtl_top___024root.h"

#endif
