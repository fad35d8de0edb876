# ===========================================================================
# Makefile : lint, tests, models, synthesis and place and route
# ===========================================================================
BUILD   ?= build
JOBS    ?= 4
SEED    ?= 1
SPEED   ?= 8
SEEDS   ?= 1 2 3 4

export TMPDIR := /tmp
export TERM   ?= xterm

ROOT    := $(abspath .)
B       := $(abspath $(BUILD))
STAGE   := python3 $(ROOT)/scripts/stage.py
RTL     := $(sort $(wildcard rtl/*.v))

.PHONY: ci ci-stages lint test test-model test-units test-top synth pack pnr pnr-seeds release \
        model check-constraints check-flow check-hold check-cdc faults clean coverage netlist-smoke \
        four-state

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
CI_STAGES := lint check-constraints check-flow check-hold check-cdc test-model test-units \
             test-top pack faults four-state

# Each stage leaves its verdict in $(B)/ci, which .ci/run counts.
ci:
	@mkdir -p $(B)/ci && rm -f $(B)/ci/*.result
	$(MAKE) -k -j $(JOBS) $(addprefix ci-stage-,$(CI_STAGES))

ci-stages:
	@echo $(CI_STAGES)

ci-stage-%:
	@$(MAKE) $*; status=$$?; \
	if [ $$status = 0 ]; then verdict=passed; else verdict=failed; fi; \
	echo "$$verdict" > $(B)/ci/$*.result; \
	echo "ci: stage $* $$verdict"; exit $$status

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------
lint:
	flow/lint.sh $(B)/lint
	@echo "lint: clean"

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
test: test-model test-units test-top

test-model:
	$(MAKE) -C model test planted BUILD=$(B)/model

test-units:
	python3 scripts/run_units.py --build $(B)/units --jobs 8

test-unit-%:
	python3 scripts/run_units.py --build $(B)/units --only $*

test-top:
	$(MAKE) -C tb/top prims selftest generated BUILD=$(B)/top JOBS=4
	python3 scripts/expect.py top -- $(MAKE) -C tb/top cases BUILD=$(B)/top JOBS=4

# ---------------------------------------------------------------------------
# Synthesis, packing, place and route
# ---------------------------------------------------------------------------
synth:
	@mkdir -p $(B)/synth
	$(STAGE) $(B)/stamps/synth --glob 'rtl/*.v' --in flow/synth.tcl -- \
	    sh -c 'yosys -q -l $(B)/synth/synth.log -c flow/synth.tcl -- $(B)/synth'
	@grep -A40 "Printing statistics" $(B)/synth/synth_stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18|TRELLIS_COMB|CCU2C" || true

pack: synth
	$(STAGE) $(B)/stamps/pack --in $(B)/synth/mapper.json --in constraints/mapper.lpf -- \
	    sh -c 'nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) \
	        --json $(B)/synth/mapper.json --lpf constraints/mapper.lpf \
	        --pack-only --log $(B)/synth/pack.log > /dev/null 2>&1 \
	        || { tail -30 $(B)/synth/pack.log; exit 1; }'
	@grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|MULT18X18D):" $(B)/synth/pack.log | head -8 || true

pnr: synth
	flow/pnr.sh $(B)/synth $(B)/pnr/seed$(SEED) $(SEED) $(SPEED)

check-constraints:
	python3 scripts/check_pins.py --lpf constraints/mapper.lpf --top rtl/mapper_top.v --doc doc/spec.rst
	python3 scripts/cdc_check.py --doc doc/spec.rst --list constraints/crossings.txt
	python3 scripts/check_io_config.py --self-test --build $(B)/io_config_selftest

check-flow:
	python3 scripts/check_flow.py flow Makefile

# The hold check of every routed run, tried on a small design with planted
# hold times, a wrong grade and an unmodelled cell
check-hold:
	python3 scripts/hold_check.py --self-test --build $(B)/hold_selftest

# The crossing check of every routed run, tried on a small two-clock design
# with an unlisted crossing, a skewed Gray bit and broken lists
check-cdc:
	python3 scripts/cdc_check.py --self-test --build $(B)/cdc_selftest

faults:
	BUILD=$(B) python3 scripts/faults.py run --jobs 3

# ---------------------------------------------------------------------------
# Outside CI
# ---------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C murphi all BUILD=$(B)/murphi

# Every full-size result from committed files: models, tests, synthesis, place
# and route on four seeds, the full-length runs, line coverage, the netlist
# smoke test and the four-state run. It fails while any of them fails or is
# pending.
release:
	$(MAKE) -k lint test model synth pnr-seeds $(LONG_RUNS) coverage netlist-smoke four-state

# Every seed runs in parallel. The release rule is that the committed seed
# (SEED) and at least one other meet every clock and hold; every seed is
# reported either way.
pnr-seeds: synth
	@mkdir -p $(B)/pnr
	for seed in $(SEEDS); do \
	    ( flow/pnr.sh $(B)/synth $(B)/pnr/seed$$seed $$seed $(SPEED) > $(B)/pnr/seed$$seed.out 2>&1; \
	      echo $$? > $(B)/pnr/seed$$seed.rc ) & \
	done; wait; \
	met=0; committed=1; for seed in $(SEEDS); do \
	    rc=$$(cat $(B)/pnr/seed$$seed.rc 2>/dev/null || echo missing); \
	    echo "seed $$seed: $$([ "$$rc" = 0 ] && echo met || echo "failed ($$rc)")"; \
	    grep -h "Max frequency for clock.*core_clk" $(B)/pnr/seed$$seed/pnr.log 2>/dev/null | tail -n 1; \
	    if [ "$$rc" = 0 ]; then [ "$$seed" = "$(SEED)" ] && committed=0 || met=$$((met + 1)); fi; \
	done; \
	[ $$committed = 0 ] && [ $$met -ge 1 ] || { echo "pnr-seeds: seed $(SEED) and one other must meet every clock and hold"; exit 1; }

clean:
	rm -rf $(B)

# ---------------------------------------------------------------------------
# Release checks of the testbench and the netlist
# ---------------------------------------------------------------------------
TOP_CASES := $(sort $(wildcard tests/cases/top_*.txt))

# Line coverage of rtl/ by every top-level case, held against the explained
# blocks in tests/coverage_explained.txt
coverage:
	$(MAKE) -C tb/top all BUILD=$(B)/coverage/top JOBS=$(JOBS) VEXTRA=--coverage-line
	rm -rf $(B)/coverage/counts
	mkdir -p $(B)/coverage/counts
	python3 scripts/expect.py top -- $(B)/coverage/top/obj/top_tb -j $(JOBS) -t 600 \
	    -c $(B)/coverage/counts $(TOP_CASES)
	python3 scripts/coverage.py --rtl rtl --counts $(B)/coverage/counts \
	    --explained tests/coverage_explained.txt --report $(B)/coverage/report.txt $(TOP_CASES)

# top_basic on the netlist of flow/synth.tcl, in lockstep with the RTL
netlist-smoke: synth
	$(MAKE) -C tb/netlist run BUILD=$(B)/netlist NETLIST=$(B)/synth/mapper.json JOBS=$(JOBS)

# Icarus run through every reset, with a planted register without reset
four-state:
	tb/fourstate/four_state.sh $(B)/fourstate

# ---------------------------------------------------------------------------
# Full-length runs (release, outside CI)
# ---------------------------------------------------------------------------
# Each runs the cases of review findings on the top-level bench at full
# length (findings 1, 6, 8, b, R1, R4 and R5), from 10 minutes to over an
# hour each. A failing item passes only if it is listed in
# tests/known_misses.txt under the target.
LONG_RUNS := long-egress-offset long-port-starvation long-window long-hold-loaded long-hold-mix

.PHONY: $(LONG_RUNS)
$(LONG_RUNS):
	python3 scripts/expect.py $@ -- python3 tb/top/long/run.py $@ $(B)/$@
