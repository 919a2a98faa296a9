# Simulator commands for the testbench (tb/bench.mk). Only this file names the simulators.

# Verilator, built and run as the sign-off bench check does it
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
VERILATOR_BUILD = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) -Mdir $(2) -o $(3) -f $(4)
VERILATOR_RUN_FLAGS := +verilator+quiet +verilator+seed+1

# Poppy, four-state; it compiles and runs in one call
POPPY ?= poppy
POPPY_SEED ?= 1
POPPY_SIM = $(POPPY) sim -f $(1) --top $(2) --seed $(POPPY_SEED) --threads 4 --build-threads 4 \
	--timescale 1ns/1ps --cache $(3) -DFUNCTIONAL

# Versions, for run records
SIM_VERSIONS = $(VERILATOR) --version; $(POPPY) --version

# Four-state runs of the checks in tests/checks.mk: $(1) file list, $(2) top, $(3) cache folder.
# Netlists start from X and run without the cells' specify blocks.
CHECK_SIM = $(call POPPY_SIM,$(1),$(2),$(3))
CHECK_SIM_GATES = $(call POPPY_SIM,$(1),$(2),$(3)) -nospecify

# Bench runs in the four-state simulator
BENCH_SIM = $(call POPPY_SIM,$(1),$(2),$(3))
