# Metal-only rehearsal on release 2.1: the hold-wait flag made through spare cells alone, on
# release 2.1's routed database, included by the Makefile. It is no release.

R21_DIR := build/r21
R21_SRC := $(R21_DIR)/src
R21_PATCHES := eco/rehearsal/rtl.patch eco/rehearsal/bench.patch
R21_DESIGN := $(R21_DIR)/design.json
R21_RTL = $(addprefix $(R21_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
R21_SYNTH_DIR := $(R21_DIR)/synth
R21_NETLIST := $(R21_SYNTH_DIR)/hearnet.v
R21_BASE := $(B21_DIR)/touchup_flow
R21_FLOW := $(R21_DIR)/flow

.PHONY: r21 r21-synth r21-edits

r21: $(R21_DESIGN)
r21-synth: $(R21_NETLIST)
r21-edits: $(R21_DIR)/spare_edits.tcl

# Patched copy
# Release 1.1's patched copy takes the rehearsal's patches on top, and its generator writes the
# cases again.
$(R21_DIR)/src.sum: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_DIR)/src.sum $(R21_PATCHES) eco/design_json.py)

$(R21_DESIGN): $(R21_DIR)/src.sum
	@echo "patched copy of the rehearsal in $(R21_SRC)"
	@rm -rf $(R21_SRC)
	@cp -r $(ECO_SRC) $(R21_SRC)
	@rm -rf $(R21_SRC)/build
	@for patch in $(R21_PATCHES); do patch -s -p1 -d $(R21_SRC) < $$patch; done
	@cd $(R21_SRC) && python3 model/gen_cases.py > gen_cases.log
	@python3 eco/design_json.py $(R21_SRC) > $@

# Synthesis of the rehearsal
$(R21_SYNTH_DIR)/synth.sum: $(R21_DESIGN) FORCE
	$(call stamp,$(R21_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk)

$(R21_NETLIST): $(R21_SYNTH_DIR)/synth.sum
	@echo "synthesis of the rehearsal"
	@SYNTH_TOP=hearnet SYNTH_FILES="$(R21_RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(R21_SYNTH_DIR) \
		SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=8 $(SYNTH_RUN) > $(R21_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(R21_SYNTH_DIR)/synth.log; exit 1; }

# Edits on spares
# The change's gates are written by hand in eco/rehearsal/change.tcl against the database's nets,
# because release 1.1's edit finder, which compares random simulations, saw no difference at the
# STATUS read (its address decode is true once in 65,536 random addresses). flow/eco_spares.py
# maps them onto the nearest spares and buffers the long nets with spare buffers.
$(R21_DIR)/spare_edits.tcl: eco/rehearsal/change.tcl flow/eco_spares.py $(R21_BASE)/7_route.def
	@mkdir -p $(@D)
	python3 flow/eco_spares.py --edits $< --def $(R21_BASE)/7_route.def --tcl $@.new --report $(R21_DIR)/spares_used.tsv
	@mv $@.new $@

# Metal-only stage on release 2.1's routed database
$(R21_FLOW)/7_route.sum: $(R21_DIR)/spare_edits.tcl FORCE
	$(call stamp,$(R21_DIR)/spare_edits.tcl $(R21_BASE)/7_route.odb flow/eco_metal.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT))

$(R21_FLOW)/7_route.odb: $(R21_FLOW)/7_route.sum
	@echo "layout stage of the metal-only rehearsal"
	@cp $(R21_BASE)/floorplan.json $(R21_BASE)/scan_chains.txt $(R21_BASE)/7_route_hold_cells.tsv $(R21_FLOW)/
	@FLOW_OUT=$(R21_FLOW) ECO_START=$(R21_BASE)/7_route.odb ECO_EDITS=$(R21_DIR)/spare_edits.tcl \
		$(LAYOUT_RUN) flow/eco_metal.tcl > $(R21_FLOW)/7_route.log 2>&1 || { tail -40 $(R21_FLOW)/7_route.log; rm -f $@; exit 1; }
	@grep "^eco: " $(R21_FLOW)/7_route.log

$(R21_FLOW)/hearnet.gds: $(R21_FLOW)/7_route.odb flow/gds.py
	@echo "gds of the metal-only rehearsal"
	@$(GDS_RUN) -r flow/gds.py -rd design=$(R21_FLOW)/7_route.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" > $(R21_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(R21_FLOW)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(R21_FLOW)/gds.log

.PHONY: r21-route r21-gds r21-bench r21-fault r21-signoff r21-pictures
r21-route: $(R21_FLOW)/7_route.odb
r21-gds: $(R21_FLOW)/hearnet.gds
r21-bench: $(R21_DESIGN)
	$(SIGNOFF) run $(R21_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_r21_ci
	cd $(R21_SRC) && python3 -m pytest -q tests/test_model.py

# Planted fault
# A scratch copy takes eco/rehearsal/faults/hold_waited_not_sticky.patch, a deliberate test bug
# that lets the flag follow its condition. Run swap_hold of the copy's bench, whose last part is
# hold_waited, must fail.
R21_FAULT_DIR := $(R21_DIR)/fault_not_sticky

r21-fault: $(R21_DESIGN)
	@rm -rf $(R21_FAULT_DIR)
	@mkdir -p $(R21_FAULT_DIR)
	@cp -r $(R21_SRC) $(R21_FAULT_DIR)/src
	@patch -s -p1 -d $(R21_FAULT_DIR)/src < eco/rehearsal/faults/hold_waited_not_sticky.patch
	@if $(MAKE) --no-print-directory -C $(R21_FAULT_DIR)/src -I $(CURDIR) -f tb/bench.mk bench \
		> $(R21_FAULT_DIR)/bench.log 2>&1; then \
		cat $(R21_FAULT_DIR)/bench.log; echo "r21-fault: the bench passed with a flag that does not hold"; exit 1; fi
	@grep "^PASS\|^FAIL" $(R21_FAULT_DIR)/bench.log
	@grep -q "^FAIL  test=swap_hold " $(R21_FAULT_DIR)/bench.log \
		|| { echo "r21-fault: run swap_hold did not fail"; exit 1; }
	@grep -m 3 "HOLD_WAITED" $(R21_FAULT_DIR)/bench.log $(R21_FAULT_DIR)/src/build/tb/verilator/test=swap_hold.log | grep ERROR
	@echo "PASS r21-fault: run swap_hold fails in its part hold_waited with a flag that does not hold"

# Sign-off of the rehearsal
R21_CONFIG := signoff/hearnet_r21.toml
R21_SIGNOFF_OUT ?= build/signoff/hearnet_r21

r21-signoff: $(R21_FLOW)/hearnet.gds $(R21_DESIGN) $(R21_NETLIST)
	@failed=; \
	$(SIGNOFF) run $(R21_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(R21_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) r21-fault || failed="$$failed fault"; \
	if [ -n "$$failed" ]; then echo "FAIL r21-signoff:$$failed"; exit 1; fi

# Picture of the spares that the change took and of its new nets, over the SRAMs
r21-pictures: $(R21_FLOW)/hearnet.gds
	@grep -o "make_net {[^}]*}" $(R21_DIR)/spare_edits.tcl | sed 's/make_net {//; s/}//' > $(R21_FLOW)/picture_nets.txt
	@PICTURE_DEF=$(R21_FLOW)/7_route.def PICTURE_PNG=$$PWD/$(R21_FLOW)/rehearsal.png PICTURE_WIDTH=700 \
		PICTURE_KEEP="^($$(grep -o 'eco_use_spare {[^}]*}' $(R21_DIR)/spare_edits.tcl | sed 's/eco_use_spare {//; s/}//' | paste -sd'|'))$$" \
		PICTURE_NETS=$(R21_FLOW)/picture_nets.txt $(PICTURE_RUN) flow/spare_picture.tcl > $(R21_FLOW)/picture.log 2>&1 \
		|| { tail -20 $(R21_FLOW)/picture.log; exit 1; }
	@grep "^picture:" $(R21_FLOW)/picture.log

# Drivers of every cell input (design review F7)
# Every cell input of release 2.1 and of the rehearsal lies on a net with exactly one driver: no
# input that a rerouted spare or a cut net leaves floating, no net without a driver and none with
# two. The bad case has one of each and must fail on all three.
DRIVEN_LEFS = $(CELL_LEF) $(MACRO_LEFS)

.PHONY: driven-check driven-check-bad r21-net-changes

driven-check: $(B21_DIR)/touchup_flow/hearnet.gds $(R21_FLOW)/hearnet.gds
	@status=0; \
	python3 tests/check_driven.py --def $(B21_DIR)/touchup_flow/7_route.def --lef $(DRIVEN_LEFS) \
		--name "release 2.1" > $(B21_DIR)/driven.txt || status=$$?; cat $(B21_DIR)/driven.txt; \
	python3 tests/check_driven.py --def $(R21_FLOW)/7_route.def --lef $(DRIVEN_LEFS) \
		--name rehearsal > $(R21_DIR)/driven.txt || status=$$?; cat $(R21_DIR)/driven.txt; \
	[ $$status -eq 0 ] || { echo "FAIL driven-check: exit $$status"; exit 1; }

driven-check-bad:
	@mkdir -p build
	@status=0; python3 tests/check_driven.py --def tests/cases/driven_bad/bad.def --lef $(DRIVEN_LEFS) \
		--name driven_bad > build/driven_bad.log || status=$$?; cat build/driven_bad.log; \
	[ $$status -eq 1 ] || { echo "FAIL driven-check-bad: exit $$status, not 1"; exit 1; }
	@grep -qx "FOUND floating input: u_nand/B (sg13g2_nand2_1)" build/driven_bad.log
	@grep -qx "FOUND undriven net: n2: 2 loads, first u_buf/A" build/driven_bad.log
	@grep -qx "FOUND net with several drivers: out_y: u_nand/Y, u_tie/L_LO" build/driven_bad.log
	@echo "PASS driven-check-bad: a floating input, a net without a driver and a net with two each fail"

# Nets that the metal-only change touched, against release 2.1's routed DEF, by kind: new, gone,
# with other pins, or with other wires alone (sign-off's frozen check counts them as rerouted).
r21-net-changes: $(R21_FLOW)/hearnet.gds
	python3 flow/net_changes.py --base $(R21_BASE)/7_route.def --changed $(R21_FLOW)/7_route.def \
		--names $(R21_DIR)/net_changes_names.txt > $(R21_DIR)/net_changes.txt
	head -n 1 $(R21_DIR)/net_changes.txt

# Timing of the flag's paths at sign-off's own extraction of the rehearsal (design review F4 and
# F6): worst setup at the slow corner and worst hold at the fast corner into and out of the flag.
.PHONY: r21-flag-timing r21-flag-timing-bad
FLAG_MIN_SLACK ?= 0.0
FLAG_SUFFIX ?=
r21-flag-timing: LAYOUT_THREADS := 4
r21-flag-timing: $(R21_FLOW)/hearnet.gds
	@for corner in $(SIGNOFF_CORNER_slow) $(SIGNOFF_CORNER_fast); do \
		test -f $(R21_SIGNOFF_OUT)/parasitics/$$corner.spef \
			|| { echo "FAIL $@: no sign-off SPEF $(R21_SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; }; done
	@FLAG_DB=$(R21_FLOW)/7_route.odb FLAG_SPEF_SLOW=$(R21_SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef \
		FLAG_SPEF_FAST=$(R21_SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_fast).spef \
		FLAG_MIN_SLACK=$(FLAG_MIN_SLACK) timeout 1800 $(LAYOUT_RUN) tests/flag_timing.tcl > $(R21_DIR)/flag_timing$(FLAG_SUFFIX).log 2>&1 \
		|| { grep -E "^(flag timing:|Error)" $(R21_DIR)/flag_timing$(FLAG_SUFFIX).log || tail -5 $(R21_DIR)/flag_timing$(FLAG_SUFFIX).log; \
			echo "FAIL $@"; exit 1; }
	@grep "^flag timing:" $(R21_DIR)/flag_timing$(FLAG_SUFFIX).log

# The same with 1 ns of slack asked for, which the flag's paths at sign-off's extraction do not
# have: it must fail.
r21-flag-timing-bad: $(R21_FLOW)/hearnet.gds
	@if $(MAKE) --no-print-directory r21-flag-timing FLAG_MIN_SLACK=1.0 FLAG_SUFFIX=_bad; then \
		echo "FAIL $@: the flag's timing passed 1 ns of slack"; exit 1; fi
	@grep -q "^flag timing: MISS" $(R21_DIR)/flag_timing_bad.log
	@echo "PASS $@: asked for 1 ns of slack, the flag's timing fails"
