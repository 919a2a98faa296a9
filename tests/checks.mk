# Scan shift and reset checks, each with a broken input that it must catch

ifndef CHECK_SIM
include tools/sim.mk
endif

CHECK_DIR := build/checks
CHECK_TIMEOUT := 1800

.PHONY: scan-check scan-check-bad xcheck xcheck-bad

# Kit models
PDK_ROOT ?= /opt/pdk
CHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_KIT = $(CHECK_CELLS)/sg13g2_udp.v $(CHECK_CELLS)/sg13g2_stdcell.v \
	$(foreach macro,$(MACROS),$(CHECK_SRAM)/$(macro).v) \
	$(CHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# File list, $(1), of the files $(2), every one of which must exist
define check_list
	@mkdir -p $(dir $(1))
	@for file in $(2); do \
		[ -f $$file ] || { echo "FAIL $@: $$file is missing"; exit 1; }; \
	done
	@printf '%s\n' $(2) > $(1)
endef

# Copy of $(1) to $(2) for check $(3), taken while the flow may be rewriting it
define check_copy
	[ -f $(1) ] || { echo "FAIL $(3): $(1) is missing"; exit 1; }; \
	before=$$(stat -c %.9Y $(1)); \
	cp $(1) $(2); \
	[ "$$(stat -c %.9Y $(1))" = "$$before" ] || { echo "FAIL $(3): $(1) changed while it was copied"; exit 1; }
endef

# One simulation: command $(1), log $(2), last line $(3) of a passing run. It leaves the exit
# code in $$code (124 after the time-out) and the outcome in $$verdict.
define check_sim
	code=0; \
	timeout $(CHECK_TIMEOUT) $(1) > $(2) 2>&1 || code=$$?; \
	last=$$(grep -v '^[[:space:]]*$$' $(2) | tail -n 1 || true); \
	if [ $$code -eq 124 ]; then \
		verdict="timed out after $(CHECK_TIMEOUT) s"; \
	elif [ $$code -eq 0 ] && [ "$$last" = "$(3)" ]; then \
		verdict=passed; \
	else \
		verdict="exit code $$code, see $(2)"; \
	fi
endef

# Scan shift

SCAN_DIR := $(CHECK_DIR)/scan
SCAN_NETLIST := $(CHECK_DIR)/hearnet_scan.v
SCAN_LAYOUT = $(FLOW_OUT)/$(if $(wildcard $(FLOW_OUT)/7_route.odb),7_route,4_place).odb
SCAN_REPORT = $(FLOW_OUT)/scan_chains.txt
SCAN_FILES = $(CHECK_KIT) $(SCAN_NETLIST) tests/scan_shift_tb.sv

# The database and its chain report are copied as a pair. Placement writes the report halfway
# through, so a report newer than the database belongs to a run that has not finished.
$(SCAN_DIR)/layout.sum: FORCE
	@mkdir -p $(@D)
	@if [ -f $(SCAN_LAYOUT) ] && [ $(SCAN_REPORT) -nt $(SCAN_LAYOUT) ]; then \
		echo "FAIL scan-check: $(SCAN_REPORT) is newer than $(SCAN_LAYOUT), so the layout is being rebuilt"; \
		exit 1; \
	fi
	@$(call check_copy,$(SCAN_LAYOUT),$(SCAN_DIR)/hearnet.odb.new,scan-check)
	@$(call check_copy,$(SCAN_REPORT),$(SCAN_DIR)/scan_chains.txt.new,scan-check)
	@{ echo $(SCAN_LAYOUT); cd $(SCAN_DIR) && sha256sum hearnet.odb.new scan_chains.txt.new; } > $@.new
	@if cmp -s $@.new $@; then \
		rm $(SCAN_DIR)/hearnet.odb.new $(SCAN_DIR)/scan_chains.txt.new $@.new; \
	else \
		mv $(SCAN_DIR)/hearnet.odb.new $(SCAN_DIR)/hearnet.odb; \
		mv $(SCAN_DIR)/scan_chains.txt.new $(SCAN_DIR)/scan_chains.txt; \
		mv $@.new $@; \
	fi

$(SCAN_NETLIST): LAYOUT_THREADS := 4
$(SCAN_NETLIST): $(SCAN_DIR)/layout.sum flow/write_netlist.tcl
	@rm -f $@
	@NETLIST_DB=$(SCAN_DIR)/hearnet.odb NETLIST_VERILOG=$@ $(LAYOUT_RUN) flow/write_netlist.tcl \
		> $(SCAN_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/write_netlist.log; echo "FAIL scan-check: no netlist written"; exit 1; }
	@grep -q '^module hearnet' $@ || { echo "FAIL scan-check: $@ holds no module hearnet"; exit 1; }

# Flops per chain, as plusargs. Positions must run from 0 without a gap, and a lockup latch
# shares the position of the flop after it.
$(SCAN_DIR)/lengths.args: $(SCAN_DIR)/layout.sum
	@awk '/^#/ { next } \
		NF == 4 && $$1 ~ /^[0-7]$$/ && $$2 == count[$$1] + 0 && $$3 == "lockup" { next } \
		NF == 4 && $$1 ~ /^[0-7]$$/ && $$2 == count[$$1] + 0 && $$3 ~ /^(ring|line)$$/ { count[$$1]++; next } \
		{ print "scan_chains.txt line " NR " not understood: " $$0 > "/dev/stderr"; bad = 1 } \
		END { \
			for (chain = 0; chain < 8; chain++) if (!count[chain]) { print "no scan chain " chain > "/dev/stderr"; bad = 1 } \
			if (bad) exit 1; \
			for (chain = 0; chain < 8; chain++) printf "+length%d=%d\n", chain, count[chain] \
		}' $(SCAN_DIR)/scan_chains.txt > $@ \
		|| { echo "FAIL scan-check: chain report $(SCAN_REPORT) not understood"; exit 1; }

scan-check: $(SCAN_NETLIST) $(SCAN_DIR)/lengths.args
	$(call check_list,$(SCAN_DIR)/files.f,$(SCAN_FILES))
	@$(call check_sim,$(call CHECK_SIM_GATES,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/cache) \
		$$(cat $(SCAN_DIR)/lengths.args),$(SCAN_DIR)/sim.log,SCAN PASS); \
	grep 'scan chain' $(SCAN_DIR)/sim.log || true; \
	if [ "$$verdict" = passed ]; then \
		echo "PASS scan-check: 8 chains of $$(sed 's/.*=//' $(SCAN_DIR)/lengths.args | paste -sd /) flops in $(SCAN_LAYOUT)"; \
	else \
		echo "FAIL scan-check: $$verdict"; exit 1; \
	fi

# Broken chain
# A flop in the middle of one chain has its scan input tied low, and the check must name that
# chain and pass the other seven.
SCAN_BAD_DIR := $(CHECK_DIR)/scan_bad
SCAN_CUT_CHAIN := 5

scan-check-bad: $(SCAN_NETLIST) $(SCAN_DIR)/lengths.args
	@mkdir -p $(SCAN_BAD_DIR)
	@awk -v chain=$(SCAN_CUT_CHAIN) '$$1 == chain && $$3 ~ /^(ring|line)$$/ { names[count++] = $$4 } \
		END { if (!count) exit 1; name = names[int(count / 2)]; gsub(/\\/, "", name); print name }' \
		$(SCAN_DIR)/scan_chains.txt > $(SCAN_BAD_DIR)/cut.txt \
		|| { echo "FAIL $@: no chain $(SCAN_CUT_CHAIN) in the chain report"; exit 1; }
	@CUT_FLOP="$$(cat $(SCAN_BAD_DIR)/cut.txt)" awk '($$2 == "\\" ENVIRON["CUT_FLOP"] || $$2 == ENVIRON["CUT_FLOP"]) { found = 1 } \
		found && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)"); found = 0; cut++ } \
		{ print } \
		END { exit cut != 1 }' $(SCAN_NETLIST) > $(SCAN_BAD_DIR)/hearnet_scan_cut.v \
		|| { echo "FAIL $@: flop $$(cat $(SCAN_BAD_DIR)/cut.txt) not found in $(SCAN_NETLIST)"; exit 1; }
	$(call check_list,$(SCAN_BAD_DIR)/files.f,$(CHECK_KIT) $(SCAN_BAD_DIR)/hearnet_scan_cut.v tests/scan_shift_tb.sv)
	@$(call check_sim,$(call CHECK_SIM_GATES,$(SCAN_BAD_DIR)/files.f,scan_shift_tb,$(SCAN_BAD_DIR)/cache) \
		$$(cat $(SCAN_DIR)/lengths.args),$(SCAN_BAD_DIR)/sim.log,SCAN PASS); \
	grep 'scan chain' $(SCAN_BAD_DIR)/sim.log || true; \
	good=$$(grep -v 'chain $(SCAN_CUT_CHAIN):' $(SCAN_BAD_DIR)/sim.log | grep -c '^scan chain [0-7]: length' || true); \
	if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q 'scan chain $(SCAN_CUT_CHAIN) broken' $(SCAN_BAD_DIR)/sim.log \
		&& [ "$$good" -eq 7 ]; then \
		echo "PASS $@: chain $(SCAN_CUT_CHAIN) reported broken at $$(cat $(SCAN_BAD_DIR)/cut.txt), the other seven whole"; \
	else \
		echo "FAIL $@: the cut in chain $(SCAN_CUT_CHAIN) was not reported as expected ($$verdict)"; exit 1; \
	fi

# Four-state reset check

XCHECK_DIR := $(CHECK_DIR)/xcheck

xcheck:
	$(call check_list,$(XCHECK_DIR)/rtl.f,$(CHECK_KIT) $(RTL) tests/xcheck_tb.sv)
	@$(call check_copy,$(NETLIST),$(XCHECK_DIR)/hearnet.v,$@)
	@[ "$$(grep -v '^[[:space:]]*$$' $(XCHECK_DIR)/hearnet.v | tail -n 1)" = endmodule ] \
		|| { echo "FAIL $@: $(NETLIST) ends early"; exit 1; }
	$(call check_list,$(XCHECK_DIR)/netlist.f,$(CHECK_KIT) $(XCHECK_DIR)/hearnet.v tests/xcheck_tb.sv)
	@failed=""; \
	$(call check_sim,$(call CHECK_SIM,$(XCHECK_DIR)/rtl.f,xcheck_tb,$(XCHECK_DIR)/cache_rtl),$(XCHECK_DIR)/rtl.log,XCHECK PASS); \
	[ "$$verdict" = passed ] || failed="$$failed RTL ($$verdict)"; \
	$(call check_sim,$(call CHECK_SIM_GATES,$(XCHECK_DIR)/netlist.f,xcheck_tb,$(XCHECK_DIR)/cache_netlist),$(XCHECK_DIR)/netlist.log,XCHECK PASS); \
	[ "$$verdict" = passed ] || failed="$$failed netlist ($$verdict)"; \
	if [ -z "$$failed" ]; then \
		echo "PASS xcheck: RTL and $(NETLIST), 400 cycles after reset"; \
	else \
		grep -h 'xcheck at' $(XCHECK_DIR)/rtl.log $(XCHECK_DIR)/netlist.log | head -10 || true; \
		echo "FAIL xcheck:$$failed"; exit 1; \
	fi

# Register without reset
# coef_valid loses its reset in a copy of the swap engine, so it is unknown during reset.
XCHECK_BAD_DIR := $(CHECK_DIR)/xcheck_bad
XCHECK_BAD_RTL = $(patsubst rtl/hn_swap.sv,$(XCHECK_BAD_DIR)/hn_swap.sv,$(RTL))

xcheck-bad:
	@mkdir -p $(XCHECK_BAD_DIR)
	@awk 'previous ~ /if \(!rst_n\) begin/ && /coef_valid <= 1.b0;/ { previous = $$0; cut++; next } \
		{ print; previous = $$0 } \
		END { exit cut != 1 }' rtl/hn_swap.sv > $(XCHECK_BAD_DIR)/hn_swap.sv \
		|| { echo "FAIL $@: no reset of coef_valid found in rtl/hn_swap.sv"; exit 1; }
	$(call check_list,$(XCHECK_BAD_DIR)/rtl.f,$(CHECK_KIT) $(XCHECK_BAD_RTL) tests/xcheck_tb.sv)
	@grep -q '^$(XCHECK_BAD_DIR)/hn_swap.sv$$' $(XCHECK_BAD_DIR)/rtl.f \
		|| { echo "FAIL $@: rtl/hn_swap.sv is not in the design's files"; exit 1; }
	@$(call check_sim,$(call CHECK_SIM,$(XCHECK_BAD_DIR)/rtl.f,xcheck_tb,$(XCHECK_BAD_DIR)/cache),$(XCHECK_BAD_DIR)/rtl.log,XCHECK PASS); \
	grep -h 'xcheck at' $(XCHECK_BAD_DIR)/rtl.log | head -5 || true; \
	if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q 'coef_valid is x during reset' $(XCHECK_BAD_DIR)/rtl.log; then \
		echo "PASS $@: coef_valid without reset reported"; \
	else \
		echo "FAIL $@: coef_valid without reset not reported ($$verdict)"; exit 1; \
	fi

# Frozen outline
# The routed DEF keeps the die area and every pin of the frozen reference, and a netlist that
# outgrows the frozen core stops the floorplan.
.PHONY: outline-check outline-check-bad floorplan-fit-bad

OUTLINE_DEF ?= $(FLOW_OUT)/7_route.def
OUTLINE_REFERENCE ?= tests/cases/outline_frozen.txt

outline-check:
	@python3 tests/check_outline.py --def $(OUTLINE_DEF) --reference $(OUTLINE_REFERENCE)

outline-check-bad:
	@mkdir -p $(CHECK_DIR)
	@! python3 tests/check_outline.py --def tests/cases/outline_bad/hearnet.def \
		--reference tests/cases/outline_bad/reference.txt > $(CHECK_DIR)/outline_bad.log
	@grep -q "found:    pin sb_valid Metal3 -360 -100 360 100 FIXED 360 1089900 N" $(CHECK_DIR)/outline_bad.log \
		|| { cat $(CHECK_DIR)/outline_bad.log; echo "FAIL $@: the moved pin was not reported"; exit 1; }
	@echo "PASS $@: a pin one pitch off its frozen place fails"

floorplan-fit-bad: $(NETLIST)
	@mkdir -p $(CHECK_DIR)/floorplan_fit
	@python3 tests/oversize_netlist.py --netlist $(NETLIST) --out $(CHECK_DIR)/floorplan_fit/oversize.v
	@! python3 flow/floorplan.py --netlist $(CHECK_DIR)/floorplan_fit/oversize.v \
		--liberty $(firstword $(SLOW_LIBS)) $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) \
		--json $(CHECK_DIR)/floorplan_fit/floorplan.json --tcl $(CHECK_DIR)/floorplan_fit/geometry.tcl \
		> $(CHECK_DIR)/floorplan_fit/floorplan.log 2>&1
	@grep -q "does not fit the frozen outline" $(CHECK_DIR)/floorplan_fit/floorplan.log \
		|| { cat $(CHECK_DIR)/floorplan_fit/floorplan.log; echo "FAIL $@: no stop on an oversized netlist"; exit 1; }
	@echo "PASS $@: $$(tail -n 1 $(CHECK_DIR)/floorplan_fit/floorplan.log)"
