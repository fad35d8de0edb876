# ===========================================================================
# Makefile : Murphi models of the flow state engine
# ===========================================================================

BUILD   ?= ../build/fse/murphi
THREADS ?= 2
LIMIT   ?= 300
CC      ?= gcc
CFLAGS  := -O2 -mcx16 -std=c11
RUMUR   := rumur --threads $(THREADS) --deadlock-detection stuck --quiet

MODELS  := flow_messages flow_pipeline
CONFIGS := $(shell python3 variants.py --list config)
PLANTED := $(shell python3 variants.py --list planted)
LITERAL := $(shell python3 variants.py --list literal)

.PHONY: all planted literal clean
.SECONDARY:

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

all: $(addprefix $(BUILD)/,$(MODELS) $(CONFIGS))
	@status=0; for model in $(MODELS) $(CONFIGS); do \
	  timeout $(LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  python3 verdict.py $$model $(BUILD)/$$model.log $$? || status=1; \
	done; exit $$status

planted literal: %: $(BUILD)/%.list
	@test -n "$(strip $($(shell echo $@ | tr a-z A-Z)))" || { echo "no $@ variants"; exit 1; }
	@status=0; for variant in $($(shell echo $@ | tr a-z A-Z)); do \
	  timeout $(LIMIT) $(BUILD)/$$variant > $(BUILD)/$$variant.log 2>&1; \
	  python3 verdict.py $$variant $(BUILD)/$$variant.log $$? \
	    "$$(python3 variants.py --expect $$variant)" || status=1; \
	done; exit $$status

$(BUILD)/planted.list: $(addprefix $(BUILD)/,$(PLANTED))
	@echo $(PLANTED) > $@

$(BUILD)/literal.list: $(addprefix $(BUILD)/,$(LITERAL))
	@echo $(LITERAL) > $@

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $< --output $@

$(BUILD)/%.m: variants.py flow_messages.m flow_pipeline.m | $(BUILD)
	python3 variants.py $* $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) $< -o $@ -lpthread

clean:
	rm -rf $(BUILD)
