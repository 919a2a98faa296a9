# Hear-Net B: release 1.1's netlist in a floorplan of its own, through global route, included by
# the Makefile

include flow/settings_b.mk

B_DIR := build/b
B_FLOW ?= $(B_DIR)/flow
B_NETLIST := $(ECO_NETLIST)

.PHONY: b-floorplan b-scan b-pdn b-place b-grt b-flow b-pictures b-check-floorplan b-clock-estimate b-ir-estimate

b-floorplan: $(B_FLOW)/1_floorplan.odb
b-scan: $(B_FLOW)/2_scan.odb
b-pdn: $(B_FLOW)/3_pdn.odb
b-place: $(B_FLOW)/4_place.odb
b-grt: $(B_FLOW)/5_grt.odb
b-flow: b-grt

# The stage scripts of release 1.0 run on B's folder and netlist.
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
	$(call stamp,$(B_FLOW)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/buffer_tree.tcl flow/regions.tcl $(LAYOUT_COMMON) $(SDC_FUNC),$(PLACE_SETTINGS))

$(B_FLOW)/4_place.odb: $(B_FLOW)/4_place.sum
	$(call run_b_layout,4_place,place)

# Global route
$(B_FLOW)/5_grt.sum: $(B_FLOW)/4_place.odb FORCE
	$(call stamp,$(B_FLOW)/4_place.odb flow/grt.tcl flow/channel_report.py $(LAYOUT_COMMON) $(SDC_FUNC),GRT_ADJUSTMENTS)

$(B_FLOW)/5_grt.odb: $(B_FLOW)/5_grt.sum
	$(call run_b_layout,5_grt,grt)
	python3 flow/channel_report.py --plan $(B_FLOW)/floorplan.json \
		--congestion $(B_FLOW)/5_grt_congestion.rpt | tee $(B_FLOW)/5_grt_channels.txt

b-pictures:
	$(MAKE) pictures FLOW_OUT=$(B_FLOW)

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
