tb_flow_engine.o: ../../../tb_flow_engine.cpp Vtb_top.h \
 /opt/sim/share/verilator/include/verilated.h \
 /opt/sim/share/verilator/include/verilated_config.h \
 /opt/sim/share/verilator/include/verilatedos.h \
 /opt/sim/share/verilator/include/verilated_types.h \
 /opt/sim/share/verilator/include/verilated_funcs.h
