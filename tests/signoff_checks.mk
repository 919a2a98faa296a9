# Equivalence, clock tree and hold-fix checks of the layout, each with a bad input it must catch

include tools/equiv.mk

EQ_DIR := build/eq
CLK_DIR := build/clk
SIGNOFF_THREADS := 4

.PHONY: equiv equiv-synth equiv-bad clock-report hold-table hold-table-bad targets-bad electrical-margin electrical-margin-bad

equiv equiv-synth equiv-bad clock-report hold-table hold-table-bad electrical-margin: LAYOUT_THREADS = $(SIGNOFF_THREADS)

# One check: name $1, log $2, steps in variable $3, and with $4 set the whole log on the screen.
# The steps run under set -e with their output in the log, and the trap prints exactly one
# PASS or FAIL line, so that a crash or time-out anywhere fails the check too.
define signoff_check
@mkdir -p $(dir $2); set -eo pipefail; start=$$(date +%s); exec 3>&1 > $2 2>&1; \
trap 'status=$$?; exec >&3 2>&1; seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v "^[[:space:]]*$$" $2 | tail -n 1); \
	if [ $$status -eq 0 ]; then \
		if [ -n "$4" ]; then cat $2; echo "PASS $1 ($$seconds s)"; \
		else echo "PASS $1: $$last ($$seconds s)"; fi; \
	else \
		if [ -n "$4" ]; then cat $2; else tail -n 20 $2; fi; \
		echo "FAIL $1: exit $$status after $$seconds s, see $2"; \
	fi; \
	exit $$status' EXIT; \
$($3)
endef

# Latest of the stages $1, given latest first, whose database is current, into $$stage. A stage is
# current when its stamp matches the checksums of its inputs now and its database is not older
# than the stamp, so a stage that make skipped still counts and a rerun of an earlier one does not
# hide it.
signoff_stage = \
	stage=; \
	for candidate in $1; do \
		odb=$(FLOW_OUT)/$$candidate.odb; sum=$(FLOW_OUT)/$$candidate.sum; \
		if [ -f $$odb ] && [ -f $$sum ] && [ ! $$odb -ot $$sum ] \
			&& grep -E '^[0-9a-f]{64}  ' $$sum | sha256sum -c --status 2>/dev/null; then \
			stage=$$candidate; break; \
		fi; \
	done; \
	if [ -z "$$stage" ]; then echo "no current layout database of $1 in $(FLOW_OUT)"; exit 1; fi

# Copy of $1 to $2, taken while the flow may be rewriting the original
signoff_copy = \
	[ -f $1 ] || { echo "$1 is missing"; exit 1; }; \
	before=$$(stat -c %.9Y $1); \
	cp $1 $2; \
	[ "$$(stat -c %.9Y $1)" = "$$before" ] || { echo "$1 changed while it was copied"; exit 1; }

# Equivalence
# The RTL against the newest netlist of the layout, with scan held off: the scan outputs are
# taken off both sides, and scan_en and test_mode are held low.
EQUIV_TOP := hearnet
EQUIV_FILES = $(RTL)
EQUIV_SDC = $(SDC_FUNC)
EQUIV_LIBS = $(SLOW_LIBS)
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED := scan_out
EQUIV_STAGES ?= 7_route 6_cts 4_place

equiv_layout_steps = \
	$(call signoff_stage,$(EQUIV_STAGES)); \
	mkdir -p $(EQ_DIR)/layout; \
	$(call signoff_copy,$(FLOW_OUT)/$$stage.odb,$(EQ_DIR)/layout/hearnet.odb); \
	NETLIST_DB=$(EQ_DIR)/layout/hearnet.odb NETLIST_VERILOG=$(EQ_DIR)/layout/hearnet.v \
		timeout 900 $(LAYOUT_RUN) flow/write_netlist.tcl > $(EQ_DIR)/layout/write_netlist.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/layout/write_netlist.log; exit 1; }; \
	$(call equiv_run,$(EQ_DIR)/layout,$(EQ_DIR)/layout/hearnet.v); \
	[ "$$(cat $(EQ_DIR)/layout/exit)" = $(EQUIV_EQUAL) ]; \
	echo "netlist of $(FLOW_OUT)/$$stage.odb equal to the RTL"

equiv:
	$(call signoff_check,$@,$(EQ_DIR)/layout/check.log,equiv_layout_steps)

equiv_synth_steps = \
	mkdir -p $(EQ_DIR)/synth; \
	$(call signoff_copy,$(NETLIST),$(EQ_DIR)/synth/hearnet.v); \
	$(call equiv_run,$(EQ_DIR)/synth,$(EQ_DIR)/synth/hearnet.v); \
	[ "$$(cat $(EQ_DIR)/synth/exit)" = $(EQUIV_EQUAL) ]; \
	echo "$(NETLIST) equal to the RTL"

equiv-synth:
	$(call signoff_check,$@,$(EQ_DIR)/synth/check.log,equiv_synth_steps)

# Broken netlist
# The gate in front of the register that drives coef_valid is swapped for its complement in a
# copy of the synthesis netlist, and the check must prove the difference, not merely fail.
EQUIV_BREAK_PORT := coef_valid

equiv_bad_steps = \
	mkdir -p $(EQ_DIR)/bad; \
	$(call signoff_copy,$(NETLIST),$(EQ_DIR)/bad/hearnet.v); \
	$(call equiv_run,$(EQ_DIR)/bad,$(EQ_DIR)/bad/hearnet.v,--break-before $(EQUIV_BREAK_PORT)); \
	[ "$$(cat $(EQ_DIR)/bad/exit)" = $(EQUIV_DIFFERS) ] \
		|| { echo "the broken netlist was not proven different"; exit 1; }; \
	echo "the broken netlist is proven different from the RTL"

equiv-bad:
	$(call signoff_check,$@,$(EQ_DIR)/bad/check.log,equiv_bad_steps)

# Design targets
# The specification's bars fail a check whenever they are missed. A configuration's own design
# targets (CLOCK_TARGETS and HOLD_TARGETS) fail it only when missed without a row in
# signoff/pending, and a row whose target is met, or no longer given, fails too.
TARGETS_CONFIG ?= hearnet
TARGETS_PENDING := signoff/pending
CLOCK_TARGETS ?=
HOLD_TARGETS ?=

# Clock trees
# In each mode and corner, from the newest database with a clock tree. CLOCK_LAYOUT names
# another database, CLOCK_LIMITS passes other bars (see tests/clock_report.py --help), and
# CLOCK_PARASITICS a sign-off run whose extraction times the routed wires.
CLOCK_LAYOUT ?=
CLOCK_LIMITS ?=
CLOCK_PARASITICS ?=
CLOCK_SPEF = $(if $(CLOCK_PARASITICS),CLOCK_SPEF_SLOW=$(CLOCK_PARASITICS)/parasitics/$(SIGNOFF_CORNER_slow).spef \
	CLOCK_SPEF_FAST=$(CLOCK_PARASITICS)/parasitics/$(SIGNOFF_CORNER_fast).spef)

clock_steps = \
	mkdir -p $(CLK_DIR); \
	if [ -n "$(CLOCK_LAYOUT)" ]; then layout=$(CLOCK_LAYOUT); \
	else $(call signoff_stage,7_route 6_cts); layout=$(FLOW_OUT)/$$stage.odb; fi; \
	$(call signoff_copy,$$layout,$(CLK_DIR)/hearnet.odb); \
	$(CLOCK_SPEF) CLOCK_DB=$(CLK_DIR)/hearnet.odb CLOCK_ARRIVALS=$(CLK_DIR)/arrivals.tsv \
		CLOCK_CAP_SLOW=$(VIEWS_CAP_slow) CLOCK_CAP_FAST=$(VIEWS_CAP_fast) \
		timeout 1800 $(LAYOUT_RUN) tests/clock_report.tcl > $(CLK_DIR)/arrivals.log 2>&1 \
		|| { tail -20 $(CLK_DIR)/arrivals.log; exit 1; }; \
	echo "Clock trees of $$layout"; \
	echo; \
	timeout 300 python3 tests/clock_report.py $(CLK_DIR)/arrivals.tsv $(CLOCK_LIMITS) \
		--config $(TARGETS_CONFIG) --pending $(TARGETS_PENDING) $(CLOCK_TARGETS)

clock-report:
	$(call signoff_check,$@,$(CLK_DIR)/clock_report.txt,clock_steps,show)

# Hold-fix cells
# The newest DEF that holds hold cells, against the list that its stage wrote.
# HOLD_DEF and HOLD_LIST name other files, and are given together.
HOLD_DEF ?=
HOLD_LIST ?=

hold_steps = \
	mkdir -p $(CLK_DIR)/hold; \
	if [ -n "$(HOLD_DEF)" ]; then def=$(HOLD_DEF); list=$(HOLD_LIST); \
	else $(call signoff_stage,7_route 6_cts); def=$(FLOW_OUT)/$$stage.def; \
		list=$(or $(HOLD_LIST),$(FLOW_OUT)/$${stage}_hold_cells.tsv); fi; \
	$(call signoff_copy,$$def,$(CLK_DIR)/hold/hearnet.def); \
	$(call signoff_copy,$$list,$(CLK_DIR)/hold/hold_cells.tsv); \
	echo "Hold-fix cells of $$list in $$def"; \
	echo; \
	timeout 300 python3 tests/hold_table.py --list $(CLK_DIR)/hold/hold_cells.tsv \
		--def $(CLK_DIR)/hold/hearnet.def --lef $(CELL_LEF) $(MACRO_LEFS) \
		--config $(TARGETS_CONFIG) --pending $(TARGETS_PENDING) $(HOLD_TARGETS)

hold-table:
	$(call signoff_check,$@,$(CLK_DIR)/hold/hold_table.txt,hold_steps,show)

# Each case in tests/cases/hold_bad/ must be refused with the message in its expected.txt.
hold_bad_steps = \
	mkdir -p $(CLK_DIR)/hold_bad; \
	cases=0; \
	for case in tests/cases/hold_bad/*/; do \
		case=$${case%/}; \
		name=$$(basename $$case); \
		status=0; \
		timeout 300 python3 tests/hold_table.py --list $$case/hold_cells.tsv --def $$case/layout.def \
			--lef $(CELL_LEF) $(MACRO_LEFS) > $(CLK_DIR)/hold_bad/$$name.txt 2>&1 || status=$$?; \
		tail -n 1 $(CLK_DIR)/hold_bad/$$name.txt; \
		if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "case $$name was not refused"; exit 1; fi; \
		grep -qF -f $$case/expected.txt $(CLK_DIR)/hold_bad/$$name.txt \
			|| { echo "case $$name was refused, but not with: $$(cat $$case/expected.txt)"; exit 1; }; \
		cases=$$((cases + 1)); \
	done; \
	[ $$cases -gt 0 ] || { echo "no case in tests/cases/hold_bad"; exit 1; }; \
	echo "$$cases bad cases refused as expected"

hold-table-bad:
	$(call signoff_check,$@,$(CLK_DIR)/hold_bad/check.log,hold_bad_steps,show)

# Each case in tests/cases/targets_bad/ runs the hold table of a small layout against the design
# target in its args and the rows in its pending, and must end as its expected.txt says.
TARGETS_CASE := tests/cases/hold_bad/over_budget

targets_bad_steps = \
	mkdir -p $(CLK_DIR)/targets_bad; \
	for case in unlisted stale listed; do \
		status=0; \
		timeout 300 python3 tests/hold_table.py --list $(TARGETS_CASE)/hold_cells.tsv --def $(TARGETS_CASE)/layout.def \
			--lef $(CELL_LEF) --budget 20 --config case_b --pending tests/cases/targets_bad/$$case/pending \
			$$(cat tests/cases/targets_bad/$$case/args) > $(CLK_DIR)/targets_bad/$$case.txt 2>&1 || status=$$?; \
		grep -F -f tests/cases/targets_bad/$$case/expected.txt $(CLK_DIR)/targets_bad/$$case.txt \
			|| { echo "case $$case did not print: $$(cat tests/cases/targets_bad/$$case/expected.txt)"; exit 1; }; \
		if [ $$case = listed ]; then \
			[ $$status -eq 0 ] || { echo "case listed was refused, exit $$status"; exit 1; }; \
		else \
			[ $$status -eq 1 ] || { echo "case $$case was not refused, exit $$status"; exit 1; }; \
		fi; \
	done; \
	echo "an unlisted miss and a stale row are refused, and a listed miss passes"

targets-bad:
	$(call signoff_check,$@,$(CLK_DIR)/targets_bad/check.log,targets_bad_steps,show)

# Electrical margin
# Sign-off reports its worst load and slew by slack alone, so the share of each pin's own limit is
# measured here on the newest routed database at sign-off's slow extraction, against a margin of
# MARGIN_PERCENT.
MARGIN_DIR := build/margin
MARGIN_PERCENT ?= 10
MARGIN_LIBERTY = $(foreach lib,$(SLOW_LIBS),--liberty $(lib))

margin_steps = \
	mkdir -p $(MARGIN_DIR); \
	$(call signoff_stage,7_route); \
	$(call signoff_copy,$(FLOW_OUT)/$$stage.odb,$(MARGIN_DIR)/hearnet.odb); \
	MARGIN_DB=$(MARGIN_DIR)/hearnet.odb MARGIN_OUT=$(MARGIN_DIR)/records.tsv MARGIN_CAP=$(VIEWS_CAP_slow) \
		timeout 1800 $(LAYOUT_RUN) tests/electrical_margin.tcl > $(MARGIN_DIR)/records.log 2>&1 \
		|| { tail -20 $(MARGIN_DIR)/records.log; exit 1; }; \
	echo "Loads and slews of $(FLOW_OUT)/$$stage.odb"; \
	timeout 300 python3 tests/electrical_margin.py $(MARGIN_DIR)/records.tsv $(MARGIN_LIBERTY) --margin $(MARGIN_PERCENT)

electrical-margin:
	$(call signoff_check,$@,$(MARGIN_DIR)/margin.txt,margin_steps,show)

margin_bad_steps = \
	mkdir -p $(MARGIN_DIR); \
	status=0; python3 tests/electrical_margin.py tests/cases/margin_bad/records.tsv $(MARGIN_LIBERTY) \
		--margin $(MARGIN_PERCENT) > $(MARGIN_DIR)/bad.txt || status=$$?; \
	cat $(MARGIN_DIR)/bad.txt; \
	[ $$status -eq 1 ] && grep -q "FAIL load: 1 pins keep less than" $(MARGIN_DIR)/bad.txt \
		&& grep -q "^ok   slew" $(MARGIN_DIR)/bad.txt

electrical-margin-bad:
	$(call signoff_check,$@,$(MARGIN_DIR)/bad.log,margin_bad_steps)
