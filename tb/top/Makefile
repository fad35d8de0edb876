# ===========================================================================
# Makefile : top-level testbench on Verilator
# ===========================================================================
BUILD      ?= ../../build/model/top
JOBS       ?= 2
VERILATOR  ?= verilator
SECONDS    ?= 300
# Files that stand in for rtl/ files of the same name, and extra files
OVERRIDES  ?=
# Further Verilator options (--coverage-line for make coverage)
VEXTRA     ?=

ROOT       := $(abspath ../..)
OUT        := $(abspath $(BUILD))
MODEL_OUT  := $(OUT)/model
CASES      := $(sort $(wildcard $(ROOT)/tests/cases/top_*.txt))
HARNESS    := top_tb.cpp bench.cpp scoreboard.cpp rgmii_phy.cpp sram_model.cpp \
              framer_model.cpp spi_host.cpp selftest.cpp
BINARY     := $(OUT)/obj/top_tb

RTL        := $(filter-out $(addprefix $(ROOT)/rtl/,$(notdir $(OVERRIDES))), \
                $(wildcard $(ROOT)/rtl/*.v)) $(abspath $(OVERRIDES))

VFLAGS := --cc --exe --build --timing --timescale 1ns/1fs --pins-inout-enables \
          --top-module mapper_top -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
          -Wno-MULTITOP -j $(JOBS) -Mdir $(OUT)/obj -o top_tb $(VEXTRA) \
          -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/src -I$(abspath .)" \
          -LDFLAGS "$(MODEL_OUT)/libmapper_model.a"

.PHONY: all ci cases selftest prims generated clean

all: $(BINARY)

# ---------------------------------------------------------------------------
# Model library, then the Verilated top with the harness
# ---------------------------------------------------------------------------
$(MODEL_OUT)/libmapper_model.a: $(wildcard $(ROOT)/model/src/*)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_OUT) $(MODEL_OUT)/libmapper_model.a

$(BINARY): $(HARNESS) $(wildcard *.h) top.vlt ../prims/ecp5_prims.v $(RTL) \
           $(MODEL_OUT)/libmapper_model.a
	@mkdir -p $(OUT)
	$(VERILATOR) $(VFLAGS) top.vlt ../prims/ecp5_prims.v $(RTL) \
	    $(addprefix $(abspath .)/,$(HARNESS)) > $(OUT)/verilator.txt 2>&1 \
	    || { tail -n 30 $(OUT)/verilator.txt; exit 1; }

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
ci: prims selftest generated cases

selftest: $(BINARY)
	$(BINARY) --selftest

cases: $(BINARY)
	$(BINARY) -j $(JOBS) -t $(SECONDS) $(CASES)

# Generated cases must match their generators.
generated:
	python3 $(ROOT)/tests/cases/top_rate_write_random.py --check
	python3 $(ROOT)/tests/cases/top_reset_every_register.py --check

prims:
	@mkdir -p $(OUT)/prims
	$(VERILATOR) --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-ZERODLY --top-module prims_tb \
	    -Mdir $(OUT)/prims -j $(JOBS) ../prims/ecp5_prims.v ../prims/prims_tb.sv \
	    > $(OUT)/prims/verilator.txt 2>&1 || { tail -n 30 $(OUT)/prims/verilator.txt; exit 1; }
	$(OUT)/prims/Vprims_tb

clean:
	rm -rf $(OUT)
