# Testbench targets: "bench" runs every run in Verilator as sign-off does, "sim" runs them in the simulator,
# and "bench-taps4" runs every run in Verilator at TAPS 4. All work alone (make -f tb/bench.mk bench) and
# from the top Makefile.

include tools/sim.mk

BENCH_DIR := build/tb
BENCH_TOP := hearnet_tb
BENCH_PERIOD_NS := 6.51

PDK_ROOT ?= /opt/pdk
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_CELLS)/sg13g2_udp.v \
	$(KIT_CELLS)/sg13g2_stdcell.v

# Sources and runs come from design.json, so they cannot drift from sign-off's
BENCH_FIELD = python3 -c 'import json, sys; d = json.load(open("design.json")); print("\n".join(eval("d" + sys.argv[1])))'
BENCH_RTL := $(shell $(BENCH_FIELD) '["files"]')
BENCH_FILES := $(shell $(BENCH_FIELD) '["bench"]["files"]')

BENCH_VERILATOR_DIR := $(BENCH_DIR)/verilator
BENCH_BIN := $(BENCH_VERILATOR_DIR)/V$(BENCH_TOP)
BENCH_SIM_DIR := $(BENCH_DIR)/sim

# TAPS 4, with its own cases
BENCH_TAPS4_DIR := build/tb_taps4
BENCH_TAPS4_BIN := $(BENCH_TAPS4_DIR)/verilator/V$(BENCH_TOP)
BENCH_TAPS4_CASES := tests/cases/taps4

.PHONY: bench sim bench-build bench-taps4 bench-saturate

$(BENCH_DIR)/files.f: design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_VERILATOR_DIR)
	@$(call VERILATOR_BUILD,$(BENCH_TOP),$(BENCH_VERILATOR_DIR),V$(BENCH_TOP),$(BENCH_DIR)/files.f) \
		> $(BENCH_VERILATOR_DIR)/build.log 2>&1 || { tail -30 $(BENCH_VERILATOR_DIR)/build.log; exit 1; }

# One run: it passes when its last line is BENCH PASS and nothing failed on the way.
# $(1) is the log folder, $(2) the command; the plusargs are in $$args.
define BENCH_JUDGE
	name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); log=$(1)/$$name.log; \
	start=$$(date +%s%N); code=0; \
	$(2) > $$log 2>&1 || code=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1 || true); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
		printf 'PASS  %-24s %6d ms\n' "$$name" "$$ms"; \
	else \
		printf 'FAIL  %-24s %6d ms  %s\n' "$$name" "$$ms" "$$(grep -m 1 'ERROR\|%Error\|BENCH FAIL' $$log || true)"; \
		echo "$$name" >> $(1)/failed; \
	fi
endef

# Every run of design.json: $(1) target name, $(2) log folder, $(3) binary, $(4) plusargs added to each run
define BENCH_ALL
	@rm -f $(2)/failed
	@$(BENCH_FIELD) '["bench"]["plusargs"]' > $(2)/runs.txt
	@while read -r args; do \
		$(call BENCH_JUDGE,$(2),$(3) $(VERILATOR_RUN_FLAGS) $$args $(4) +period_ns=$(BENCH_PERIOD_NS)); \
	done < $(2)/runs.txt
	@if [ -f $(2)/failed ]; then echo "$(1): $$(wc -l < $(2)/failed) run(s) failed"; exit 1; fi
endef

bench: $(BENCH_BIN)
	$(call BENCH_ALL,bench,$(BENCH_VERILATOR_DIR),$(BENCH_BIN))

$(BENCH_TAPS4_DIR)/files.f: design.json tb/bench.mk
	@mkdir -p $(BENCH_TAPS4_DIR)
	@printf '%s\n' +define+HN_TAPS=4 $(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

$(BENCH_TAPS4_BIN): $(BENCH_TAPS4_DIR)/files.f $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(@D)
	@$(call VERILATOR_BUILD,$(BENCH_TOP),$(@D),V$(BENCH_TOP),$(BENCH_TAPS4_DIR)/files.f) \
		> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

bench-taps4: $(BENCH_TAPS4_BIN)
	$(call BENCH_ALL,bench-taps4,$(BENCH_TAPS4_DIR)/verilator,$(BENCH_TAPS4_BIN),+cases=$(BENCH_TAPS4_CASES))

# Counters that hold at 0xFFFF
# Run saturate is sign-off's extra bench, which its coverage and mutants take but its bench check
# does not judge, so it is judged here.
BENCH_SATURATE_DIR := $(BENCH_DIR)/saturate

bench-saturate: $(BENCH_BIN)
	@mkdir -p $(BENCH_SATURATE_DIR)
	@rm -f $(BENCH_SATURATE_DIR)/failed
	@args=+test=saturate; \
	$(call BENCH_JUDGE,$(BENCH_SATURATE_DIR),$(BENCH_BIN) $(VERILATOR_RUN_FLAGS) $$args +period_ns=$(BENCH_PERIOD_NS))
	@if [ -f $(BENCH_SATURATE_DIR)/failed ]; then echo "bench-saturate: run saturate failed"; exit 1; fi

sim: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_SIM_DIR)/cache
	@rm -f $(BENCH_SIM_DIR)/failed
	@$(BENCH_FIELD) '["bench"]["plusargs"]' > $(BENCH_SIM_DIR)/runs.txt
	@while read -r args; do \
		$(call BENCH_JUDGE,$(BENCH_SIM_DIR),$(call BENCH_SIM,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(BENCH_SIM_DIR)/cache) $$args +period_ns=$(BENCH_PERIOD_NS)); \
	done < $(BENCH_SIM_DIR)/runs.txt
	@if [ -f $(BENCH_SIM_DIR)/failed ]; then echo "sim: $$(wc -l < $(BENCH_SIM_DIR)/failed) run(s) failed"; exit 1; fi
