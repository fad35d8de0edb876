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
TESTER   := $(BUILD)/model_tests

PLANT_FLAGS := -std=c++17 -O1
PLANTS   := PLANT_ERROR_TIME PLANT_ERROR_CRC PLANT_ERROR_PARITY PLANT_ERROR_POLICER \
            PLANT_ERROR_STALE PLANT_ERROR_CREDIT PLANT_ERROR_RELEASE PLANT_ERROR_STAMP \
            PLANT_ERROR_YIELD

.PHONY: all test planted figures clean

all: $(LIBRARY) $(TOOL) $(TESTER) $(RUNS)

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

$(TESTER): $(TESTS) tests/check.h $(LIBRARY)
	$(CXX) $(CXXFLAGS) -Isrc -DCASE_DIRECTORY='"$(abspath ../tests/cases)"' $(TESTS) $(LIBRARY) -o $@

# ---------------------------------------------------------------------------
# Unit tests
# ---------------------------------------------------------------------------
test: $(TESTER) $(TOOL)
	$(TESTER)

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

clean:
	rm -rf $(BUILD)
