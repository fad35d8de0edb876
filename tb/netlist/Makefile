# ===========================================================================
# Makefile : synthesized netlist against the RTL on the top-level bench
# ===========================================================================
BUILD      ?= ../../build/netlist
NETLIST    ?= ../../build/synth/mapper.json
JOBS       ?= 4
SECONDS    ?= 3600
CASES      ?= top_basic

export TMPDIR := /tmp

ROOT       := $(abspath ../..)
OUT        := $(abspath $(BUILD))
JSON       := $(abspath $(NETLIST))
CELLS      := $(shell yosys-config --datdir)
TOP        := $(ROOT)/tb/top
HARNESS    := top_tb.cpp bench.cpp scoreboard.cpp rgmii_phy.cpp sram_model.cpp \
              framer_model.cpp spi_host.cpp selftest.cpp
RTL        := $(wildcard $(ROOT)/rtl/*.v)
BINARY     := $(OUT)/rtl/top_tb

# Both models treat x as 0, so that an unknown picked in two places agrees.
COMMON     := --timing --timescale 1ns/1fs --pins-inout-enables --top-module mapper_top \
              --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
              -Wno-MULTITOP

.PHONY: all run clean

all: $(BINARY)

# ---------------------------------------------------------------------------
# Netlist and cell models
# ---------------------------------------------------------------------------
$(OUT)/mapper_netlist.v: $(JSON)
	@mkdir -p $(OUT)
	yosys -q -p "read_json $(JSON); write_verilog -noattr $@"

# The installed TRELLIS_IO model tests T against z, which Verilator cannot
# simulate on a top-level pin, so trellis_io.v replaces it.
$(OUT)/common_sim.vh: $(CELLS)/ecp5/common_sim.vh
	@mkdir -p $(OUT)
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    new = re.sub(r'\(\* keep \*\)\nmodule TRELLIS_IO\(.*?\nendmodule\n', '', text, flags=re.S); \
	    sys.exit('TRELLIS_IO model not found') if new == text else open(sys.argv[2], 'w').write(new)" $< $@

$(OUT)/netlist/libVnetlist.a: $(OUT)/mapper_netlist.v $(OUT)/common_sim.vh dp16kd.v trellis_io.v \
                              ../prims/ecp5_prims.v
	@mkdir -p $(OUT)/netlist
	verilator --cc --build $(COMMON) --prefix Vnetlist -DNO_INCLUDES -Wno-SPECIFYIGN \
	    -Wno-MULTIDRIVEN -Wno-INITIALDLY -j $(JOBS) -CFLAGS -O1 -Mdir $(OUT)/netlist \
	    $(OUT)/common_sim.vh $(CELLS)/ecp5/ccu2c_sim.vh $(CELLS)/simcells.v \
	    $(abspath trellis_io.v dp16kd.v ../prims/ecp5_prims.v) $(OUT)/mapper_netlist.v \
	    > $(OUT)/netlist.txt 2>&1 || { tail -n 30 $(OUT)/netlist.txt; exit 1; }

# ---------------------------------------------------------------------------
# RTL model with the bench and the lockstep
# ---------------------------------------------------------------------------
$(OUT)/model/libmapper_model.a: $(wildcard $(ROOT)/model/src/*)
	$(MAKE) -C $(ROOT)/model BUILD=$(OUT)/model $(OUT)/model/libmapper_model.a

$(BINARY): $(OUT)/netlist/libVnetlist.a $(OUT)/model/libmapper_model.a $(RTL) \
           $(addprefix $(TOP)/,$(HARNESS)) $(wildcard $(TOP)/*.h) $(TOP)/top.vlt \
           lockstep.cpp Vmapper_top.h Vmapper_top___024root.h ports.py
	@mkdir -p $(OUT)/rtl
	verilator --cc --exe $(COMMON) --prefix Vrtl_top -O3 -Mdir $(OUT)/rtl -o top_tb \
	    -CFLAGS "-std=c++17 -O2 -I$(abspath .) -I$(OUT)/netlist -I$(ROOT)/model/src -I$(TOP)" \
	    -LDFLAGS "$(OUT)/netlist/libVnetlist.a $(OUT)/model/libmapper_model.a" \
	    $(TOP)/top.vlt $(ROOT)/tb/prims/ecp5_prims.v $(RTL) \
	    $(addprefix $(TOP)/,$(HARNESS)) $(abspath lockstep.cpp) > $(OUT)/rtl.txt 2>&1 \
	    || { tail -n 30 $(OUT)/rtl.txt; exit 1; }
	python3 ports.py $(OUT)/rtl/Vrtl_top.h $(OUT)/netlist/Vnetlist.h $(OUT)/rtl/netlist_ports.h
	$(MAKE) -C $(OUT)/rtl -f Vrtl_top.mk -j $(JOBS) >> $(OUT)/rtl.txt 2>&1 \
	    || { tail -n 30 $(OUT)/rtl.txt; exit 1; }

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
# Every case must pass and report its lockstep count.
run: $(BINARY)
	@start=$$(date +%s); \
	$(BINARY) -j 1 -t $(SECONDS) $(addprefix $(ROOT)/tests/cases/,$(addsuffix .txt,$(CASES))) \
	    > $(OUT)/run.txt 2>&1; status=$$?; cat $(OUT)/run.txt; \
	echo "netlist-smoke: the run took $$(( $$(date +%s) - start )) s"; \
	counted=$$(grep -c "^lockstep: [1-9][0-9]* evaluations" $(OUT)/run.txt); \
	if [ $$status = 0 ] && [ $$counted = $(words $(CASES)) ] && \
	   grep -q "^$(words $(CASES)) passed, 0 failed" $(OUT)/run.txt; then \
	    echo "netlist-smoke: PASS"; \
	else \
	    echo "netlist-smoke: FAIL"; exit 1; \
	fi

clean:
	rm -rf $(OUT)
