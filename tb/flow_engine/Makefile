# ===========================================================================
# Makefile : flow engine smoke bench
# ===========================================================================

BUILD   ?= ../../build/fse/tb
RTL     := ../../rtl
CASES   ?= $(sort $(wildcard ../../tests/cases/murphi_*.txt ../../tests/cases/fse_*.txt))
SOURCES := tb_top.v $(RTL)/flow_engine.v $(RTL)/flow_stats.v $(RTL)/rate_rom.v

.PHONY: all run clean

all: run

$(BUILD)/Vtb_top: $(SOURCES) tb_flow_engine.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal --top-module tb_top \
	    -CFLAGS "-O2 -std=c++17" --Mdir $(BUILD) -o Vtb_top \
	    $(SOURCES) tb_flow_engine.cpp > $(BUILD)/verilator.log 2>&1 \
	    || { tail -20 $(BUILD)/verilator.log; exit 1; }

run: $(BUILD)/Vtb_top
	@test -n "$(CASES)" || { echo "no case files"; exit 1; }
	$(BUILD)/Vtb_top $(CASES)

clean:
	rm -rf $(BUILD)
