# ===========================================================================
# Makefile : reference model library, tool and unit tests
# ===========================================================================
BUILD    ?= ../build/model
CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -g -Wall -Wextra -Wshadow
AR       ?= ar

SOURCES  := $(wildcard src/*.cpp)
HEADERS  := $(wildcard src/*.h)
TESTS    := $(wildcard tests/*.cpp)

OBJECTS  := $(SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
TEST_OBJECTS := $(TESTS:tests/%.cpp=$(BUILD)/obj/tests/%.o)
TEST_FLAGS   := -Isrc -DCASE_DIRECTORY='"$(abspath ../tests/cases)"'
LIBRARY  := $(BUILD)/libmapper_model.a
TOOL     := $(BUILD)/mapper_model
RUNS     := $(BUILD)/scheduler_runs
SCAN     := $(BUILD)/window_scan
TESTER   := $(BUILD)/model_tests

PLANTS   := PLANT_ERROR_TIME PLANT_ERROR_CRC PLANT_ERROR_PARITY PLANT_ERROR_POLICER \
            PLANT_ERROR_STALE PLANT_ERROR_CREDIT PLANT_ERROR_RELEASE PLANT_ERROR_STAMP \
            PLANT_ERROR_YIELD PLANT_ERROR_DEFER PLANT_ERROR_LOCAL PLANT_ERROR_BARRIER
PLANT_RESULTS := $(PLANTS:%=$(BUILD)/planted/%.txt)

.PHONY: all test planted figures window-scan clean

all: $(LIBRARY) $(TOOL) $(TESTER) $(RUNS) $(SCAN)

# ---------------------------------------------------------------------------
# Library and tools
# ---------------------------------------------------------------------------
$(BUILD)/obj/%.o: src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	$(AR) rcs $@ $^

$(TOOL): tools/mapper_model.cpp $(LIBRARY)
	$(CXX) $(CXXFLAGS) -Isrc $< $(LIBRARY) -o $@

$(RUNS): tools/scheduler_runs.cpp $(LIBRARY)
	$(CXX) $(CXXFLAGS) -Isrc $< $(LIBRARY) -o $@

$(SCAN): tools/window_scan.cpp $(LIBRARY)
	$(CXX) $(CXXFLAGS) -Isrc $< $(LIBRARY) -o $@

$(BUILD)/obj/tests/%.o: tests/%.cpp tests/check.h $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(TEST_FLAGS) -c $< -o $@

$(TESTER): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $(TEST_OBJECTS) $(LIBRARY) -o $@

# ---------------------------------------------------------------------------
# Unit tests
# ---------------------------------------------------------------------------
# The committed window scan must match a fresh one, and a listing with one
# line changed must not.
test: $(TESTER) $(TOOL) $(SCAN) $(RUNS)
	$(TESTER)
	python3 ../scripts/expect.py model-held -- $(RUNS) --held
	$(SCAN) --check window_scan.txt
	@sed '20s/ 1[0-9][0-9][0-9] / 1 /' window_scan.txt > $(BUILD)/window_scan_changed.txt; \
	if $(SCAN) --check $(BUILD)/window_scan_changed.txt 2>/dev/null; then \
	  echo "window_scan: a changed listing passed the check"; exit 1; \
	else echo "window_scan: a changed listing fails the check, as it must"; fi
	python3 ../scripts/expect.py window-scan -- $(SCAN) --verdict

# Every planted error must make the unit tests fail. A plant rebuilds only
# the sources that name it and links them with the objects of the plain
# build; a plant named in a header is refused, because the sources that
# include it would keep the plain objects.
planted: $(PLANT_RESULTS)
	@cat $(PLANT_RESULTS)
	@! grep -qv ': caught,' $(PLANT_RESULTS)

$(BUILD)/planted/%.txt: $(OBJECTS) $(TEST_OBJECTS) Makefile
	@mkdir -p $(BUILD)/planted/$*
	@if grep -qw $* $(HEADERS) tests/check.h; then \
	  echo "$*: named in a header, not run" > $@; exit 0; \
	fi; \
	objects=""; \
	for source in $(SOURCES) $(TESTS); do \
	  object=$(BUILD)/obj/$${source#src/}; object=$${object%.cpp}.o; \
	  if grep -qw $* $$source; then \
	    object=$(BUILD)/planted/$*/$$(echo $$source | tr / _); object=$${object%.cpp}.o; \
	    $(CXX) $(CXXFLAGS) $(TEST_FLAGS) -D$* -c $$source -o $$object || exit 1; \
	  fi; \
	  objects="$$objects $$object"; \
	done; \
	$(CXX) $(CXXFLAGS) $$objects -o $(BUILD)/planted/$*/model_tests || exit 1; \
	if $(BUILD)/planted/$*/model_tests > $(BUILD)/planted/$*/result.txt 2>&1; then \
	  echo "$*: tests passed, planted error not caught" > $@; \
	else \
	  echo "$*: caught, $$(tail -n 1 $(BUILD)/planted/$*/result.txt)" > $@; \
	fi

figures: $(RUNS)
	$(RUNS)

window-scan: $(SCAN)
	$(SCAN) > window_scan.txt

clean:
	rm -rf $(BUILD)
