# Release 1.1: the patched design and its functional ECO on release 1.0's routed database,
# included by the Makefile

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/hearnet.v
ECO_FLOW := $(ECO_DIR)/flow
ECO_CONFIG := signoff/hearnet_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/hearnet_eco
ECO_COPIED := design.json rtl tb model tests/cases tests/test_model.py
export ECO_TOOL_TCL := tools/eco_layout.tcl

.PHONY: eco eco-synth eco-route eco-gds eco-bench eco-fault-late eco-checks eco-signoff eco-views eco-pictures

eco: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
eco-route: $(ECO_FLOW)/7_route.odb
eco-gds: $(ECO_FLOW)/hearnet.gds

# Patched copy
# The patches apply to a fresh copy in build/, never to rtl/ or tb/. The generator of the copy
# writes the cases again, the new run's among them.
$(ECO_DIR)/src.sum: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES) eco/design_json.py)

$(ECO_DESIGN): $(ECO_DIR)/src.sum
	@echo "patched copy of the design in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r design.json rtl tb model $(ECO_SRC)/
	@cp -r tests/cases tests/test_model.py $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	@python3 eco/design_json.py $(ECO_SRC) > $@

# Synthesis of the patched copy
ifneq ($(NETLIST),$(ECO_NETLIST))
$(ECO_SYNTH_DIR)/synth.sum: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.sum
	@echo "synthesis of the patched hearnet"
	@SYNTH_TOP=hearnet SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(ECO_SYNTH_DIR) \
		SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=8 $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
endif

# Edits
# The start's netlist is written from its routed database, and the edits carry the changed
# functions into it at the fewest points that the signatures find.
$(ECO_DIR)/start.v: $(FLOW_OUT)/7_route.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_VERILOG=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $(ECO_DIR)/start.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/start.log; exit 1; }

$(ECO_DIR)/edits.tcl: $(ECO_NETLIST) $(ECO_DIR)/start.v flow/eco_cones.py $(FLOW_OUT)/7_route.def
	@echo "edits of the ECO"
	@mkdir -p $(ECO_FLOW)
	@python3 flow/eco_cones.py --new $(ECO_NETLIST) --layout $(ECO_DIR)/start.v --def $(FLOW_OUT)/7_route.def \
		--chains $(FLOW_OUT)/scan_chains.txt $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --inserted-ports 'scan_out*' \
		--tcl $@.new --report $(ECO_DIR)/edits.txt --chains-out $(ECO_DIR)/scan_chains.txt \
		> $(ECO_DIR)/edits.log 2>&1 || { tail -20 $(ECO_DIR)/edits.log; exit 1; }
	@mv $@.new $@
	@cat $(ECO_DIR)/edits.log

# ECO stage on the routed database
# The checks below run with FLOW_OUT set to the ECO's folder, where the flow's own rules stand.
ifneq ($(FLOW_OUT),$(ECO_FLOW))
$(ECO_FLOW)/7_route.sum: $(ECO_DIR)/edits.tcl $(FLOW_OUT)/7_route_hold_cells.tsv FORCE
	$(call stamp,$(ECO_DIR)/edits.tcl $(ECO_DIR)/scan_chains.txt $(FLOW_OUT)/7_route.odb $(FLOW_OUT)/7_route_hold_cells.tsv flow/eco.tcl flow/hold.tcl $(ECO_TOOL_TCL) $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTE_SETTINGS) PLACE_DENSITY)

$(ECO_FLOW)/7_route.odb $(ECO_FLOW)/7_route_hold_cells.tsv &: $(ECO_FLOW)/7_route.sum
	@echo "layout stage ECO"
	@cp $(FLOW_OUT)/floorplan.json $(ECO_DIR)/scan_chains.txt $(ECO_FLOW)/
	@FLOW_OUT=$(ECO_FLOW) ECO_START=$(FLOW_OUT)/7_route.odb ECO_HOLD_LIST=$(FLOW_OUT)/7_route_hold_cells.tsv ECO_EDITS=$(ECO_DIR)/edits.tcl \
		$(LAYOUT_RUN) flow/eco.tcl > $(ECO_FLOW)/7_route.log 2>&1 || { tail -40 $(ECO_FLOW)/7_route.log; exit 1; }

$(ECO_FLOW)/hearnet.gds: $(ECO_FLOW)/7_route.odb flow/gds.py
	@echo "gds of the ECO"
	@$(GDS_RUN) -r flow/gds.py -rd design=$(ECO_FLOW)/7_route.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" > $(ECO_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/gds.log; rm -f $@; exit 1; }
endif

# Checks of the ECO
# The project's checks run on the ECO database with folders of their own, and the clock report
# and the views take sign-off's extraction of it.
ECO_CHECK_VARS = FLOW_OUT=$(ECO_FLOW) NETLIST=$(ECO_NETLIST) RTL="$(ECO_RTL)" CHECK_DIR=$(ECO_DIR)/checks \
	EQ_DIR=$(ECO_DIR)/eq CLK_DIR=$(ECO_DIR)/clk MARGIN_DIR=$(ECO_DIR)/margin VIEWS_DIR=$(ECO_DIR)/views VIEWS_LAYOUT_RUN=41 \
	VIEWS_SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json VIEWS_HOLD_TABLE=$(ECO_DIR)/clk/hold/hold_table.txt \
	TARGETS_CONFIG=hearnet_eco CLOCK_PARASITICS=$(ECO_SIGNOFF_OUT) VIEWS_PARASITICS=$(ECO_SIGNOFF_OUT) \
	VIEWS_CLOCK_RECORDS=$(ECO_DIR)/clk/arrivals.tsv

eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_eco_ci
	cd $(ECO_SRC) && python3 -m pytest -q tests/test_model.py

# Planted fault
# A scratch copy of the patched design takes eco/faults/swap_hold_late.patch, a deliberate test bug
# that delays SWAP_HOLD by one line cycle on both set and clear. Its bench must fail in run swap_hold.
ECO_FAULT_DIR := $(ECO_DIR)/fault_late
ECO_FAULT_LOG := $(ECO_FAULT_DIR)/src/build/tb/verilator

eco-fault-late: $(ECO_DESIGN)
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)
	@cp -r $(ECO_SRC) $(ECO_FAULT_DIR)/src
	@patch -s -p1 -d $(ECO_FAULT_DIR)/src < eco/faults/swap_hold_late.patch
	@if $(MAKE) --no-print-directory -C $(ECO_FAULT_DIR)/src -I $(CURDIR) -f tb/bench.mk bench \
		> $(ECO_FAULT_DIR)/bench.log 2>&1; then \
		cat $(ECO_FAULT_DIR)/bench.log; echo "eco-fault-late: the bench passed with SWAP_HOLD one cycle late"; exit 1; fi
	@grep "^PASS\|^FAIL" $(ECO_FAULT_DIR)/bench.log
	@grep -q "^FAIL  test=swap_hold " $(ECO_FAULT_DIR)/bench.log \
		|| { echo "eco-fault-late: run swap_hold did not fail"; exit 1; }
	@grep -m 8 "ERROR" $(ECO_FAULT_LOG)/test=swap_hold.log
	@echo "PASS eco-fault-late: run swap_hold fails with SWAP_HOLD one cycle late"

eco-checks: $(ECO_FLOW)/hearnet.gds
	$(MAKE) -k outline-check scan-check xcheck equiv clock-report hold-table electrical-margin views-check $(ECO_CHECK_VARS)

eco-views: $(ECO_FLOW)/hearnet.gds
	$(MAKE) views $(ECO_CHECK_VARS)

eco-signoff: $(ECO_FLOW)/hearnet.gds
	@failed=; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) eco-checks || failed="$$failed checks"; \
	$(MAKE) views-summary $(ECO_CHECK_VARS) || failed="$$failed views-summary"; \
	if [ -n "$$failed" ]; then echo "FAIL eco-signoff:$$failed"; exit 1; fi

# Pictures of the ECO
eco-pictures: $(ECO_FLOW)/hearnet.gds
	@PICTURE_DEF=$(ECO_FLOW)/7_route.def PICTURE_PNG=$$PWD/$(ECO_FLOW)/7_route PICTURE_WIDTH=700 \
		$(PICTURE_RUN) flow/eco_picture.tcl > $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }
	@grep "new cells within" $(ECO_FLOW)/picture.log
