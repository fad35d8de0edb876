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
LIBRARY  := $(BUILD)/libmapper_model.a
TOOL     := $(BUILD)/mapper_model
RUNS     := $(BUILD)/scheduler_runs
SCAN     := $(BUILD)/window_scan
TESTER   := $(BUILD)/model_tests

PLANT_FLAGS := -std=c++17 -O1
PLANTS   := PLANT_ERROR_TIME PLANT_ERROR_CRC PLANT_ERROR_PARITY PLANT_ERROR_POLICER \
            PLANT_ERROR_STALE PLANT_ERROR_CREDIT PLANT_ERROR_RELEASE PLANT_ERROR_STAMP \
            PLANT_ERROR_YIELD PLANT_ERROR_DEFER PLANT_ERROR_LOCAL PLANT_ERROR_BARRIER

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

$(TESTER): $(TESTS) tests/check.h $(LIBRARY)
	$(CXX) $(CXXFLAGS) -Isrc -DCASE_DIRECTORY='"$(abspath ../tests/cases)"' $(TESTS) $(LIBRARY) -o $@

# ---------------------------------------------------------------------------
# Unit tests
# ---------------------------------------------------------------------------
# The committed window scan must match a fresh one, and a listing with one
# line changed must not.
test: $(TESTER) $(TOOL) $(SCAN)
	$(TESTER)
	$(SCAN) --check window_scan.txt
	@sed '20s/ 1[0-9][0-9][0-9] / 1 /' window_scan.txt > $(BUILD)/window_scan_changed.txt; \
	if $(SCAN) --check $(BUILD)/window_scan_changed.txt 2>/dev/null; then \
	  echo "window_scan: a changed listing passed the check"; exit 1; \
	else echo "window_scan: a changed listing fails the check, as it must"; fi
	python3 ../scripts/expect.py window-scan -- $(SCAN) --verdict

# Every planted error must make the unit tests fail.
planted:
	@status=0; \
	for plant in $(PLANTS); do \
	  $(MAKE) -j2 --no-print-directory BUILD=$(BUILD)/planted/$$plant \
	    CXXFLAGS="$(PLANT_FLAGS) -D$$plant" $(BUILD)/planted/$$plant/model_tests >/dev/null || exit 1; \
	  if $(BUILD)/planted/$$plant/model_tests > $(BUILD)/planted/$$plant/result.txt 2>&1; then \
	    echo "$$plant: tests passed, planted error not caught"; status=1; \
	  else \
	    echo "$$plant: caught, $$(tail -n 1 $(BUILD)/planted/$$plant/result.txt)"; \
	  fi; \
	done; exit $$status

figures: $(RUNS)
	$(RUNS)

window-scan: $(SCAN)
	$(SCAN) > window_scan.txt

clean:
	rm -rf $(BUILD)
