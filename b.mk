# Hear-Net B: release 1.1's netlist in a floorplan of its own, from synthesis to GDS, its checks
# and its sign-off, included by the Makefile

include flow/settings_b.mk

B_DIR ?= build/b
B_FLOW ?= $(B_DIR)/flow
B_HOLD_FLOW := $(B_DIR)/eco_flow
B_ECO_FLOW ?= $(if $(B_TOUCHUP),$(B_DIR)/touchup_flow,$(B_HOLD_FLOW))
B_NETLIST := $(ECO_NETLIST)

.PHONY: b-floorplan b-scan b-pdn b-place b-grt b-cts b-route b-gds b-eco b-final b-flow b-pictures \
	b-check-floorplan b-clock-estimate b-ir-estimate b-checks b-views b-signoff

b-floorplan: $(B_FLOW)/1_floorplan.odb
b-scan: $(B_FLOW)/2_scan.odb
b-pdn: $(B_FLOW)/3_pdn.odb
b-place: $(B_FLOW)/4_place.odb
b-grt: $(B_FLOW)/5_grt.odb
b-cts: $(B_FLOW)/6_cts.odb
b-route: $(B_FLOW)/7_route.odb
b-gds: $(B_FLOW)/hearnet.gds
b-eco: $(B_HOLD_FLOW)/7_route.odb
b-final: $(B_ECO_FLOW)/hearnet.gds
b-flow: b-final

# The stage scripts run on B's folder and netlist: release 1.0's up to global route, B's own after.
define run_b_layout
@echo "layout stage $1 of B"
@FLOW_OUT=$(B_FLOW) NETLIST=$(B_NETLIST) $(LAYOUT_RUN) flow/$2.tcl > $(B_FLOW)/$1.log 2>&1 \
	|| { tail -40 $(B_FLOW)/$1.log; exit 1; }
endef

# Floorplan, scan swap and power grid
$(B_FLOW)/1_floorplan.sum: $(B_NETLIST) FORCE
	$(call stamp,$(B_NETLIST) flow/floorplan_b.py flow/floorplan.py flow/floorplan.tcl $(LAYOUT_COMMON) $(SDC_FUNC),B_CANDIDATE)

$(B_FLOW)/1_floorplan.odb: $(B_FLOW)/1_floorplan.sum
	python3 flow/floorplan_b.py --netlist $(B_NETLIST) --liberty $(firstword $(SLOW_LIBS)) \
		$(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) --candidate $(B_CANDIDATE) \
		--json $(B_FLOW)/floorplan.json --tcl $(B_FLOW)/floorplan_geometry.tcl
	$(call run_b_layout,1_floorplan,floorplan)

$(B_FLOW)/2_scan.sum: $(B_FLOW)/1_floorplan.odb FORCE
	$(call stamp,$(B_FLOW)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON))

$(B_FLOW)/2_scan.odb: $(B_FLOW)/2_scan.sum
	$(call run_b_layout,2_scan,scan_swap)

$(B_FLOW)/3_pdn.sum: $(B_FLOW)/2_scan.odb FORCE
	$(call stamp,$(B_FLOW)/2_scan.odb flow/pdn.tcl $(LAYOUT_COMMON),PDN_MACRO_HALO)

$(B_FLOW)/3_pdn.odb: $(B_FLOW)/3_pdn.sum
	$(call run_b_layout,3_pdn,pdn)

# Placement
$(B_FLOW)/4_place.sum: $(B_FLOW)/3_pdn.odb FORCE
	$(call stamp,$(B_FLOW)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/buffer_tree.tcl flow/regions.tcl $(LAYOUT_COMMON) \
		$(SDC_FUNC) $(if $(SPARE_CELLS),flow/spares.tcl),$(PLACE_SETTINGS) $(if $(SPARE_CELLS),$(SPARE_SETTINGS)))

$(B_FLOW)/4_place.odb: $(B_FLOW)/4_place.sum
	$(call run_b_layout,4_place,place)

# Global route
$(B_FLOW)/5_grt.sum: $(B_FLOW)/4_place.odb FORCE
	$(call stamp,$(B_FLOW)/4_place.odb flow/grt.tcl flow/channel_report.py $(LAYOUT_COMMON) $(SDC_FUNC),GRT_ADJUSTMENTS)

$(B_FLOW)/5_grt.odb: $(B_FLOW)/5_grt.sum
	$(call run_b_layout,5_grt,grt)
	python3 flow/channel_report.py --plan $(B_FLOW)/floorplan.json \
		--congestion $(B_FLOW)/5_grt_congestion.rpt | tee $(B_FLOW)/5_grt_channels.txt

# Clock tree and detailed route
$(B_FLOW)/6_cts.sum: $(B_FLOW)/5_grt.odb FORCE
	$(call stamp,$(B_FLOW)/5_grt.odb flow/cts_b.tcl flow/channel_clock.tcl flow/clock_balance.tcl flow/buffer_tree.tcl flow/tree.tcl \
		flow/hold.tcl flow/regions.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(CTS_SETTINGS) $(B_CTS_SETTINGS))

$(B_FLOW)/6_cts.odb: $(B_FLOW)/6_cts.sum
	$(call run_b_layout,6_cts,cts_b)

$(B_FLOW)/7_route.sum: $(B_FLOW)/6_cts.odb FORCE
	$(call stamp,$(B_FLOW)/6_cts.odb flow/route_b.tcl flow/regions.tcl flow/tree.tcl flow/hold.tcl $(LAYOUT_COMMON) \
		$(SDC_FUNC) $(SDC_SHIFT),$(ROUTE_SETTINGS) $(B_ROUTE_SETTINGS))

$(B_FLOW)/7_route.odb: $(B_FLOW)/7_route.sum
	$(call run_b_layout,7_route,route_b)
	@grep "^decap: all " $(B_FLOW)/7_route.log

# GDS
$(B_FLOW)/hearnet.gds: $(B_FLOW)/7_route.odb flow/gds.py
	@echo "gds of B"
	@$(GDS_RUN) -r flow/gds.py -rd design=$(B_FLOW)/7_route.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" > $(B_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(B_FLOW)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(B_FLOW)/gds.log

# Hold ECO
# The routed database is timed at the layout tool's extraction with sign-off's corner factors for
# capacitance, in a folder of its own, where the checks
# find it as they find a route stage, and the chain report and plan go with it. The checks run
# with FLOW_OUT set to that folder, where the flow's own rules stand instead of these.
ifneq ($(FLOW_OUT),$(B_HOLD_FLOW))
$(B_HOLD_FLOW)/7_route.sum: $(B_FLOW)/7_route.odb FORCE
	$(call stamp,$(B_FLOW)/7_route.odb $(B_FLOW)/7_route_hold_cells.tsv $(B_FLOW)/scan_chains.txt \
		flow/eco_b.tcl flow/regions.tcl flow/tree.tcl flow/hold.tcl flow/views_spef.py $(LAYOUT_COMMON) \
		$(SDC_FUNC) $(SDC_SHIFT),$(B_ECO_SETTINGS) VIEWS_CAP_slow VIEWS_CAP_fast)

$(B_HOLD_FLOW)/7_route.odb: $(B_HOLD_FLOW)/7_route.sum
	@echo "layout stage ECO of B"
	@cp $(B_FLOW)/floorplan.json $(B_FLOW)/floorplan_geometry.tcl $(B_FLOW)/scan_chains.txt $(B_HOLD_FLOW)/
	@FLOW_OUT=$(B_HOLD_FLOW) NETLIST=$(B_NETLIST) B_ECO_START=$(B_FLOW)/7_route.odb \
		B_ECO_HOLD_LIST=$(B_FLOW)/7_route_hold_cells.tsv B_ECO_CAP_SLOW=$(VIEWS_CAP_slow) \
		B_ECO_CAP_FAST=$(VIEWS_CAP_fast) $(LAYOUT_RUN) flow/eco_b.tcl > $(B_HOLD_FLOW)/7_route.log 2>&1 \
		|| { tail -40 $(B_HOLD_FLOW)/7_route.log; rm -f $@; exit 1; }
	@grep "^eco: " $(B_HOLD_FLOW)/7_route.log

$(B_HOLD_FLOW)/hearnet.gds: $(B_HOLD_FLOW)/7_route.odb flow/gds.py
	@echo "gds of B's ECO"
	@$(GDS_RUN) -r flow/gds.py -rd design=$(B_HOLD_FLOW)/7_route.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" > $(B_HOLD_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(B_HOLD_FLOW)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(B_HOLD_FLOW)/gds.log
endif


# Hold touch-up at sign-off's own extraction (B_TOUCHUP set)
# The hold ECO above times at the layout tool's extraction of the nominal rules, whose vias are
# lighter than sign-off's, so an end it leaves a few picoseconds above its margin can miss at
# sign-off. The touch-up runs sign-off's parasitics check alone on the ECO's database, checks
# that the run judged that very DEF, and runs the ECO's script once more from that database with
# sign-off's slow and fast extraction, padding every end under B_TOUCHUP_MARGIN there.
ifneq ($(B_TOUCHUP),)
B_EXTRACTION := $(B_DIR)/signoff_extraction
B_EXTRACTION_SPEF = $(foreach corner,slow fast,$(B_EXTRACTION)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)

$(B_EXTRACTION).sum: $(B_HOLD_FLOW)/hearnet.gds FORCE
	$(call stamp,$(B_HOLD_FLOW)/7_route.def $(B_HOLD_FLOW)/hearnet.gds $(B_CONFIG) signoff/hearnet_b.limits.toml)

$(B_EXTRACTION)/report.json: $(B_EXTRACTION).sum
	@echo "sign-off's extraction of B's ECO"
	@rm -f $@
	$(SIGNOFF) run $(B_CONFIG) --only parasitics -j $(SIGNOFF_JOBS) --out $(B_EXTRACTION) -D flow=$(B_HOLD_FLOW) \
		> $(B_DIR)/signoff_extraction.log 2>&1 || { tail -20 $(B_DIR)/signoff_extraction.log; rm -f $@; exit 1; }
	@tail -1 $(B_DIR)/signoff_extraction.log

ifneq ($(FLOW_OUT),$(B_ECO_FLOW))
$(B_ECO_FLOW)/7_route.sum: $(B_HOLD_FLOW)/7_route.odb $(B_EXTRACTION)/report.json FORCE
	$(call stamp,$(B_HOLD_FLOW)/7_route.odb $(B_HOLD_FLOW)/7_route_hold_cells.tsv $(B_HOLD_FLOW)/scan_chains.txt \
		$(B_EXTRACTION_SPEF) flow/eco_b.tcl flow/regions.tcl flow/tree.tcl flow/hold.tcl flow/views_spef.py \
		flow/signoff_spef.py flow/signoff_extraction.py $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(B_ECO_SETTINGS) \
		B_TOUCHUP_MARGIN B_TOUCHUP_CELL VIEWS_CAP_slow VIEWS_CAP_fast)

$(B_ECO_FLOW)/7_route.odb: $(B_ECO_FLOW)/7_route.sum
	@echo "layout stage hold touch-up of B"
	@python3 flow/signoff_extraction.py --run $(B_EXTRACTION) --def $(B_HOLD_FLOW)/7_route.def --spef $(B_EXTRACTION_SPEF)
	@mkdir -p $(B_ECO_FLOW)/signoff
	@$(foreach corner,slow fast,python3 flow/signoff_spef.py $(B_EXTRACTION)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
		$(B_ECO_FLOW)/signoff/$(corner).spef --note "sign-off's extraction of $(B_HOLD_FLOW)/7_route.def at $(SIGNOFF_CORNER_$(corner))" &&) true
	@cp $(B_HOLD_FLOW)/floorplan.json $(B_HOLD_FLOW)/floorplan_geometry.tcl $(B_HOLD_FLOW)/scan_chains.txt $(B_ECO_FLOW)/
	@FLOW_OUT=$(B_ECO_FLOW) NETLIST=$(B_NETLIST) B_ECO_START=$(B_HOLD_FLOW)/7_route.odb \
		B_ECO_HOLD_LIST=$(B_HOLD_FLOW)/7_route_hold_cells.tsv B_ECO_SPEF_DIR=$(B_ECO_FLOW)/signoff \
		B_ECO_HOLD_MARGIN=$(B_TOUCHUP_MARGIN) B_ECO_HOLD_CELL=$(B_TOUCHUP_CELL) B_ECO_CAP_SLOW=$(VIEWS_CAP_slow) B_ECO_CAP_FAST=$(VIEWS_CAP_fast) \
		$(LAYOUT_RUN) flow/eco_b.tcl > $(B_ECO_FLOW)/7_route.log 2>&1 \
		|| { tail -40 $(B_ECO_FLOW)/7_route.log; rm -f $@; exit 1; }
	@rm -rf $(B_ECO_FLOW)/signoff
	@grep "^eco: " $(B_ECO_FLOW)/7_route.log

$(B_ECO_FLOW)/hearnet.gds: $(B_ECO_FLOW)/7_route.odb flow/gds.py
	@echo "gds of B's hold touch-up"
	@$(GDS_RUN) -r flow/gds.py -rd design=$(B_ECO_FLOW)/7_route.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" > $(B_ECO_FLOW)/gds.log 2>&1 \
		|| { tail -20 $(B_ECO_FLOW)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(B_ECO_FLOW)/gds.log
endif
endif

b-pictures:
	$(MAKE) pictures FLOW_OUT=$(B_FLOW)
	$(MAKE) pictures FLOW_OUT=$(B_ECO_FLOW)

# Clock trees on the global route, as a figure of the floorplan; no database is written
b-clock-estimate: $(B_FLOW)/5_grt.odb flow/clock_estimate.tcl flow/channel_clock.tcl
	@FLOW_OUT=$(B_FLOW) NETLIST=$(B_NETLIST) CTS_CHANNEL_TREES=$(B_CTS_CHANNEL_TREES) CTS_EXTRA_OPTIONS="$(B_CTS_OPTIONS)" \
		$(LAYOUT_RUN) flow/clock_estimate.tcl > $(B_FLOW)/clock_estimate.log 2>&1 \
		|| { tail -40 $(B_FLOW)/clock_estimate.log; exit 1; }
	@grep -E "^clock clk_" $(B_FLOW)/clock_estimate.log

# Floorplan and scan targets of B on its placement, and a layout that must be refused
b-check-floorplan: $(B_FLOW)/4_place.odb
	python3 tests/check_floorplan.py --design b --def $(B_FLOW)/4_place.def --plan $(B_FLOW)/floorplan.json \
		--chains $(B_FLOW)/scan_chains.txt --settings flow/settings.mk --lef $(CELL_LEF) $(MACRO_LEFS)
	python3 tests/check_floorplan.py --design b --expect-failure --def tests/cases/floorplan_b_bad.def \
		--plan tests/cases/floorplan_b_bad.json --chains tests/cases/floorplan_bad_chains.txt \
		--settings flow/settings.mk --lef $(CELL_LEF) $(MACRO_LEFS) | tee $(B_DIR)/floorplan_bad.txt
	grep -q "FAIL coef4 faces north" $(B_DIR)/floorplan_bad.txt

# Static drop of the placed grid, with the power spread by area
b-ir-estimate: $(B_FLOW)/4_place.odb flow/ir_estimate.tcl
	@IR_DB=$(B_FLOW)/4_place.odb IR_CELL_WATTS=$(B_IR_CELL_WATTS) IR_SRAM_WATTS=$(B_IR_SRAM_WATTS) \
		$(LAYOUT_RUN) flow/ir_estimate.tcl > $(B_FLOW)/ir_estimate.log 2>&1 || { tail -40 $(B_FLOW)/ir_estimate.log; exit 1; }
	@grep -E "^Net|^Percentage drop|^Worstcase IR" $(B_FLOW)/ir_estimate.log

# Checks of B
# The project's checks run on B's database after the hold ECO with folders of their own. The
# clock report and the hold table hold B to the specification's bars and to B's own targets
# (2.85 ns of clk_line insertion, 0.50 ns of skew with the SRAMs and 1.5% of hold-only cells),
# whose misses signoff/pending lists, and the electrical margin is 15% of each limit. The clock
# report and the views take sign-off's extraction of the same layout.
B_CONFIG ?= signoff/hearnet_b.toml
B_SIGNOFF_OUT ?= build/signoff/hearnet_b
B_LAYOUT_RUN ?= 57
B_TARGETS_CONFIG ?= hearnet_b
B_CHECK_VARS = FLOW_OUT=$(B_ECO_FLOW) NETLIST=$(B_NETLIST) RTL="$(ECO_RTL)" CHECK_DIR=$(B_DIR)/checks \
	EQ_DIR=$(B_DIR)/eq CLK_DIR=$(B_DIR)/clk MARGIN_DIR=$(B_DIR)/margin VIEWS_DIR=$(B_DIR)/views \
	VIEWS_LAYOUT_RUN=$(B_LAYOUT_RUN) VIEWS_SIGNOFF_REPORT=$(B_SIGNOFF_OUT)/report.json \
	VIEWS_HOLD_TABLE=$(B_DIR)/clk/hold/hold_table.txt OUTLINE_REFERENCE=tests/cases/outline_b_frozen.txt \
	TARGETS_CONFIG=$(B_TARGETS_CONFIG) CLOCK_TARGETS="--target line_insertion=2.85 --target line_skew=0.50" \
	HOLD_TARGETS="--target hold_cells=1.5" MARGIN_PERCENT=15 CLOCK_PARASITICS=$(B_SIGNOFF_OUT) \
	VIEWS_PARASITICS=$(B_SIGNOFF_OUT) VIEWS_CLOCK_RECORDS=$(B_DIR)/clk/arrivals.tsv

b-checks: $(B_ECO_FLOW)/hearnet.gds
	@failed=; \
	$(MAKE) b-check-floorplan || failed="$$failed floorplan"; \
	$(MAKE) -k outline-check scan-check xcheck equiv clock-report hold-table electrical-margin views-check $(B_CHECK_VARS) \
		|| failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "FAIL b-checks:$$failed"; exit 1; fi

b-views: $(B_ECO_FLOW)/hearnet.gds
	$(MAKE) views $(B_CHECK_VARS)

b-signoff: $(B_ECO_FLOW)/hearnet.gds
	@failed=; \
	$(SIGNOFF) run $(B_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B_SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) b-checks || failed="$$failed checks"; \
	$(MAKE) views-summary $(B_CHECK_VARS) || failed="$$failed views-summary"; \
	if [ -n "$$failed" ]; then echo "FAIL b-signoff:$$failed"; exit 1; fi
