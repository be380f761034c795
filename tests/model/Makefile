# ============================================================================
# Makefile  Unit tests of the bit-exact model
# ============================================================================

HERE     := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT     := $(abspath $(HERE)../..)
BUILD    ?= /tmp/dtbx-tests-model
CXX      ?= g++
CXXFLAGS ?= -O2
CXXFLAGS += -std=c++17 -Wall -Wextra
CPPFLAGS += -I$(ROOT)/model/include -I$(ROOT)/model/gen -I$(HERE)

MODEL    := $(BUILD)/model/libdtbx_model.a
SOURCES  := $(addprefix $(HERE),harness.cpp reference.cpp predictor.cpp stimulus.cpp cases.cpp \
                test_codes.cpp test_tables.cpp test_tracks.cpp test_review.cpp test_engine.cpp test_store.cpp \
                test_output.cpp test_readout.cpp test_release.cpp test_harness.cpp)
OBJECTS  := $(patsubst $(HERE)%.cpp,$(BUILD)/obj/%.o,$(SOURCES))
HEADERS  := $(wildcard $(HERE)*.h) $(ROOT)/model/include/dtbx/model.h $(ROOT)/model/gen/tables.h
BINARY   := $(BUILD)/model_tests

.PHONY: all run self-check model clean FORCE
all: $(BINARY)

# The model library is built by its own Makefile into this build folder
$(MODEL): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model $(MODEL)

$(BUILD)/obj/%.o: $(HERE)%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(BINARY): $(OBJECTS) $(MODEL)
	$(CXX) $(CXXFLAGS) $(OBJECTS) $(MODEL) -o $@

run: $(BINARY)
	$(BINARY)

# One deliberately wrong expectation must make the binary fail
self-check: $(BINARY)
	@if $(BINARY) --self-check harness_self_check; then \
	    echo "self-check: the harness passed a wrong expectation"; exit 1; \
	else \
	    echo "self-check: the harness failed on the wrong expectation, as it must"; \
	fi

clean:
	rm -rf $(BUILD)/obj $(BINARY)
