Vtb_top__ALL.o: Vtb_top__ALL.cpp Vtb_top.cpp Vtb_top__pch.h \
 /opt/sim/share/verilator/include/verilated.h \
 /opt/sim/share/verilator/include/verilated_config.h \
 /opt/sim/share/verilator/include/verilatedos.h \
 /opt/sim/share/verilator/include/verilated_types.h \
 /opt/sim/share/verilator/include/verilated_funcs.h Vtb_top__Syms.h \
 Vtb_top.h Vtb_top___024root.h Vtb_top___024root__0.cpp \
 Vtb_top__ConstPool__0__Slow.cpp Vtb_top___024root__Slow.cpp \
 Vtb_top___024root__0__Slow.cpp Vtb_top__Syms__Slow.cpp
