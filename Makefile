# hearnet: synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/settings.mk
-include tb/bench.mk
-include tests/checks.mk
-include tests/signoff_checks.mk
include tests/density.mk

# Kit
# The layout reads the same views of the kit as sign-off does: those of the flow's platform.
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_HOME ?= /opt/orfs/flow
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Design
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FUNC := constraints/hearnet_func.sdc
export SDC_SHIFT := constraints/hearnet_shift.sdc
SYNTH_DIR := build/synth
export NETLIST := $(SYNTH_DIR)/hearnet.v
export FLOW_OUT := build/flow
FLOW_LAST ?= grt
LAYOUT_COMMON := flow/common.tcl $(LAYOUT_TOOL_TCL)

.PHONY: synth synth-taps4 floorplan scan pdn place grt cts route gds flow pictures check-floorplan signoff-early clean-flow FORCE

synth: $(NETLIST)
floorplan: $(FLOW_OUT)/1_floorplan.odb
scan: $(FLOW_OUT)/2_scan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb
grt: $(FLOW_OUT)/5_grt.odb
cts: $(FLOW_OUT)/6_cts.odb
route: $(FLOW_OUT)/7_route.odb
gds: $(FLOW_OUT)/hearnet.gds
flow: $(FLOW_LAST)

# Stamps
# A stage reruns when the content of its inputs changes, not their dates: its stamp holds
# their checksums and the values of its own settings, and is only rewritten when these differ.
define stamp
@mkdir -p $(@D)
@{ sha256sum $1; $(foreach name,$2,echo '$(name)=$($(name))';) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_layout
@echo "layout stage $1"
@$(LAYOUT_RUN) flow/$2.tcl > $(FLOW_OUT)/$1.log 2>&1 || { tail -40 $(FLOW_OUT)/$1.log; exit 1; }
endef

# Synthesis
$(SYNTH_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk design.json)

$(NETLIST): $(SYNTH_DIR)/synth.sum
	@echo "synthesis of hearnet"
	@SYNTH_TOP=hearnet SYNTH_FILES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(SYNTH_DIR) \
		SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=8 $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -A3 "^Chip area\|cells$$" $(SYNTH_DIR)/synth.log | head -8

# TAPS 4, for its cell count only; the released block is TAPS 8
SYNTH_TAPS4_DIR := build/synth_taps4

synth-taps4:
	@mkdir -p $(SYNTH_TAPS4_DIR)
	@SYNTH_TOP=hearnet SYNTH_FILES="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(SYNTH_TAPS4_DIR) SYNTH_DEFINES=HN_TAPS=4 \
		SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_THREADS=8 $(SYNTH_RUN) > $(SYNTH_TAPS4_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_TAPS4_DIR)/synth.log; exit 1; }
	@grep -A3 "^Chip area\|cells$$" $(SYNTH_TAPS4_DIR)/synth.log | head -8

# Floorplan, scan swap and power grid
$(FLOW_OUT)/1_floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.py flow/floorplan.tcl $(LAYOUT_COMMON) $(SDC_FUNC))

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/1_floorplan.sum
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(firstword $(SLOW_LIBS)) \
		$(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) \
		--json $(FLOW_OUT)/floorplan.json --tcl $(FLOW_OUT)/floorplan_geometry.tcl
	$(call run_layout,1_floorplan,floorplan)

$(FLOW_OUT)/2_scan.sum: $(FLOW_OUT)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_OUT)/1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON))

$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/2_scan.sum
	$(call run_layout,2_scan,scan_swap)

$(FLOW_OUT)/3_pdn.sum: $(FLOW_OUT)/2_scan.odb FORCE
	$(call stamp,$(FLOW_OUT)/2_scan.odb flow/pdn.tcl $(LAYOUT_COMMON),PDN_MACRO_HALO)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/3_pdn.sum
	$(call run_layout,3_pdn,pdn)

# Placement
$(FLOW_OUT)/4_place.sum: $(FLOW_OUT)/3_pdn.odb FORCE
	$(call stamp,$(FLOW_OUT)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/buffer_tree.tcl flow/regions.tcl $(LAYOUT_COMMON) $(SDC_FUNC),$(PLACE_SETTINGS))

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_place.sum
	$(call run_layout,4_place,place)

# Global route
$(FLOW_OUT)/5_grt.sum: $(FLOW_OUT)/4_place.odb FORCE
	$(call stamp,$(FLOW_OUT)/4_place.odb flow/grt.tcl flow/channel_report.py $(LAYOUT_COMMON) $(SDC_FUNC),GRT_ADJUSTMENTS)

$(FLOW_OUT)/5_grt.odb: $(FLOW_OUT)/5_grt.sum
	$(call run_layout,5_grt,grt)
	python3 flow/channel_report.py --plan $(FLOW_OUT)/floorplan.json \
		--congestion $(FLOW_OUT)/5_grt_congestion.rpt | tee $(FLOW_OUT)/5_grt_channels.txt

# Clock tree and detailed route
$(FLOW_OUT)/6_cts.sum: $(FLOW_OUT)/5_grt.odb FORCE
	$(call stamp,$(FLOW_OUT)/5_grt.odb flow/cts.tcl flow/tree.tcl flow/hold.tcl flow/regions.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(CTS_SETTINGS))

$(FLOW_OUT)/6_cts.odb: $(FLOW_OUT)/6_cts.sum
	$(call run_layout,6_cts,cts)

$(FLOW_OUT)/7_route.sum: $(FLOW_OUT)/6_cts.odb FORCE
	$(call stamp,$(FLOW_OUT)/6_cts.odb flow/route.tcl flow/regions.tcl flow/tree.tcl flow/hold.tcl $(LAYOUT_COMMON) $(SDC_FUNC) $(SDC_SHIFT),$(ROUTE_SETTINGS))

$(FLOW_OUT)/7_route.odb: $(FLOW_OUT)/7_route.sum
	$(call run_layout,7_route,route)

# GDS
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

$(FLOW_OUT)/hearnet.gds: $(FLOW_OUT)/7_route.odb flow/gds.py
	@echo "gds of hearnet"
	@$(GDS_RUN) -r flow/gds.py -rd design=$(FLOW_OUT)/7_route.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds="$(GDS_FILES)" > $(FLOW_OUT)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_OUT)/gds.log

# Pictures of every stage that has a DEF
pictures:
	@for def in $(wildcard $(FLOW_OUT)/*.def); do \
		stem=$${def%.def}; echo "picture $$stem.png"; \
		PICTURE_DEF=$$def PICTURE_PNG=$$PWD/$$stem PICTURE_WIDTH=700 $(PICTURE_RUN) flow/picture.tcl > $$stem.picture.log 2>&1 \
			|| { tail -20 $$stem.picture.log; exit 1; }; \
	done

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_OUT)/4_place.odb
	python3 tests/check_floorplan.py --def $(FLOW_OUT)/4_place.def --plan $(FLOW_OUT)/floorplan.json \
		--chains $(FLOW_OUT)/scan_chains.txt --settings flow/settings.mk --lef $(CELL_LEF) $(MACRO_LEFS)
	python3 tests/check_floorplan.py --expect-failure --def tests/cases/floorplan_bad.def \
		--plan tests/cases/floorplan_bad.json --chains tests/cases/floorplan_bad_chains.txt \
		--settings flow/settings.mk --lef $(CELL_LEF) $(MACRO_LEFS)

# Constraints and rows before routing
signoff-early: $(FLOW_OUT)/4_place.odb
	signoff run signoff/hearnet.toml --early $(FLOW_OUT)/4_place.def --out build/signoff_early

clean-flow:
	rm -rf $(FLOW_OUT) $(SYNTH_DIR)

include flow/views.mk
include ci.mk
include eco.mk
include b.mk
include b21.mk
include r21.mk
