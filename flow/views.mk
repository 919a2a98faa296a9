# Hand-off views of the routed block, included by the Makefile

# Sources
# VIEWS_FROM names another folder of the flow, and VIEWS_DB, VIEWS_GDS and VIEWS_PLAN single files.
VIEWS_FROM ?= $(FLOW_OUT)
VIEWS_DB ?= $(VIEWS_FROM)/7_route.odb
VIEWS_GDS ?= $(VIEWS_FROM)/hearnet.gds
VIEWS_PLAN ?= $(VIEWS_FROM)/floorplan.json
VIEWS_LAYOUT_RUN ?= 40
VIEWS_SIGNOFF_REPORT ?= build/signoff/hearnet/report.json
VIEWS_HOLD_TABLE ?= build/clk/hold/hold_table.txt

VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_TIMEOUT := 1800
VIEWS_MODES := func shift

# RC corners
# VIEWS_PARASITICS names the sign-off run of the same layout, whose own extraction then gives
# the views' SPEF at the slow, typical and fast corners, so that the chip times the block with
# the parasitics it was signed with. Without it, the views take one extraction of our own with
# the kit's nominal rules, every capacitance 1.12 times nominal at the slow corner and 0.88 times
# at the fast, as sign-off scales its own (release 1.0's views are built this way).
VIEWS_PARASITICS ?=
VIEWS_CORNERS := $(if $(VIEWS_PARASITICS),slow typ fast,slow fast)
VIEWS_CAP_slow := 1.12
VIEWS_CAP_fast := 0.88
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# Each corner's session loads only that corner's libraries. flow/common.tcl reads the ones
# named in SLOW_LIBS, so another corner's session is given its libraries under that name.
VIEWS_LIBS_slow = $(SLOW_LIBS)
VIEWS_LIBS_typ = $(TYP_LIBS)
VIEWS_LIBS_fast = $(FAST_LIBS)

VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/hearnet_$(mode)_$(corner).lib))
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/hearnet_$(mode).sdc)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/hearnet_$(corner).spef)
VIEWS_FILES := $(VIEWS_DIR)/hearnet.gds $(VIEWS_DIR)/hearnet.lef $(VIEWS_DIR)/hearnet.v \
	$(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

.PHONY: views views-summary views-check views-check-bad

views: $(VIEWS_FILES)

# The summary also reads the whole sign-off run's report and the hold table.
views-summary: $(VIEWS_DIR)/summary.txt

$(VIEWS_DIR)/%: LAYOUT_THREADS := 4
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/spef_$(corner).sum)

# Copy of source $1 to $2, checked against the stamp that named it
define views_copy
@mkdir -p $(dir $2)
@cp $1 $2.new
@[ "$$(sha256sum < $2.new | cut -c1-64)" = "$$(grep -F '  $1' $< | cut -c1-64)" ] \
	|| { rm -f $2.new; echo "FAIL views: $1 changed while it was copied"; exit 1; }
@mv $2.new $2
endef

# One layout session: script $1, log $2, environment $3
define views_session
@start=$$(date +%s); \
$3 timeout $(VIEWS_TIMEOUT) $(LAYOUT_RUN) $1 > $2 2>&1 \
	|| { tail -30 $2; echo "FAIL views: $1 for $(notdir $@), see $2"; exit 1; }; \
echo "views: $(notdir $@) in $$(( $$(date +%s) - start )) s"
endef

# Layout
$(VIEWS_WORK)/db.sum: FORCE
	$(call stamp,$(VIEWS_DB))

$(VIEWS_WORK)/hearnet.odb: $(VIEWS_WORK)/db.sum
	$(call views_copy,$(VIEWS_DB),$@)

$(VIEWS_WORK)/gds.sum: FORCE
	$(call stamp,$(VIEWS_GDS))

$(VIEWS_DIR)/hearnet.gds: $(VIEWS_WORK)/gds.sum
	$(call views_copy,$(VIEWS_GDS),$@)
	@echo "views: hearnet.gds copied from $(VIEWS_GDS)"

$(VIEWS_WORK)/plan.sum: FORCE
	$(call stamp,$(VIEWS_PLAN))

$(VIEWS_WORK)/floorplan.json: $(VIEWS_WORK)/plan.sum
	$(call views_copy,$(VIEWS_PLAN),$@)

# Abstract and netlist
$(VIEWS_WORK)/lef.sum: $(VIEWS_WORK)/hearnet.odb FORCE
	$(call stamp,$(VIEWS_WORK)/hearnet.odb flow/views_lef.tcl $(LAYOUT_COMMON))

$(VIEWS_DIR)/hearnet.lef: $(VIEWS_WORK)/lef.sum
	$(call views_session,flow/views_lef.tcl,$(VIEWS_WORK)/lef.log,VIEWS_DB=$(VIEWS_WORK)/hearnet.odb VIEWS_LEF=$@)

$(VIEWS_WORK)/netlist.sum: $(VIEWS_WORK)/hearnet.odb FORCE
	$(call stamp,$(VIEWS_WORK)/hearnet.odb flow/views_netlist.tcl $(LAYOUT_COMMON))

$(VIEWS_DIR)/hearnet.v: $(VIEWS_WORK)/netlist.sum
	$(call views_session,flow/views_netlist.tcl,$(VIEWS_WORK)/netlist.log,VIEWS_DB=$(VIEWS_WORK)/hearnet.odb VIEWS_VERILOG=$@)

# Parasitics
ifeq ($(VIEWS_PARASITICS),)
$(VIEWS_WORK)/extract.sum: $(VIEWS_WORK)/hearnet.odb FORCE
	$(call stamp,$(VIEWS_WORK)/hearnet.odb flow/views_spef.tcl $(LAYOUT_COMMON))

$(VIEWS_WORK)/hearnet_nominal.spef: $(VIEWS_WORK)/extract.sum
	$(call views_session,flow/views_spef.tcl,$(VIEWS_WORK)/extract.log,VIEWS_DB=$(VIEWS_WORK)/hearnet.odb VIEWS_SPEF=$@)

$(VIEWS_WORK)/spef_%.sum: $(VIEWS_WORK)/hearnet_nominal.spef FORCE
	$(call stamp,$(VIEWS_WORK)/hearnet_nominal.spef flow/views_spef.py,VIEWS_CAP_$*)

$(VIEWS_DIR)/hearnet_%.spef: $(VIEWS_WORK)/spef_%.sum
	@start=$$(date +%s); \
	python3 flow/views_spef.py $(VIEWS_WORK)/hearnet_nominal.spef $@ --factor $(VIEWS_CAP_$*) \
		--note "$* corner: nominal extraction of layout run $(VIEWS_LAYOUT_RUN), capacitance times $(VIEWS_CAP_$*), resistance nominal"; \
	echo "views: $(notdir $@) in $$(( $$(date +%s) - start )) s"
else
# The sign-off run must have judged the DEF of the views' database, and its files are taken
# with the capacitance unit brought to 1 pF.
$(VIEWS_WORK)/spef_%.sum: FORCE
	@mkdir -p $(VIEWS_WORK)
	@python3 flow/signoff_extraction.py --run $(VIEWS_PARASITICS) --def $(basename $(VIEWS_DB)).def \
		--spef $(VIEWS_PARASITICS)/parasitics/$(SIGNOFF_CORNER_$*).spef > /dev/null
	$(call stamp,$(VIEWS_PARASITICS)/parasitics/$(SIGNOFF_CORNER_$*).spef $(basename $(VIEWS_DB)).def flow/signoff_spef.py flow/signoff_extraction.py)

$(VIEWS_DIR)/hearnet_%.spef: $(VIEWS_WORK)/spef_%.sum
	@start=$$(date +%s); \
	python3 flow/signoff_spef.py $(VIEWS_PARASITICS)/parasitics/$(SIGNOFF_CORNER_$*).spef $@ \
		--note "$* corner: sign-off's extraction of layout run $(VIEWS_LAYOUT_RUN) at $(SIGNOFF_CORNER_$*), from $(VIEWS_PARASITICS)"; \
	echo "views: $(notdir $@) in $$(( $$(date +%s) - start )) s"
endif

# Constraints
$(VIEWS_WORK)/sdc.sum: $(VIEWS_WORK)/hearnet.odb $(VIEWS_SPEF) FORCE
	$(call stamp,$(VIEWS_WORK)/hearnet.odb $(VIEWS_SPEF) flow/views_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) \
		/opt/signoff/sdc.tcl $(LAYOUT_COMMON))

$(VIEWS_SDC) $(VIEWS_WORK)/arrivals.tsv &: $(VIEWS_WORK)/sdc.sum
	$(call views_session,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc.log,VIEWS_DB=$(VIEWS_WORK)/hearnet.odb \
		VIEWS_CORNERS="$(VIEWS_CORNERS)" $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/hearnet_$(corner).spef \
		VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))") VIEWS_SDC_DIR=$(VIEWS_DIR) VIEWS_ARRIVALS=$(VIEWS_WORK)/arrivals.tsv)

# Port slack of the hand-off netlist, parasitics and constraints, for the summary
$(VIEWS_WORK)/ports.sum: $(VIEWS_DIR)/hearnet.v $(VIEWS_SPEF) $(VIEWS_SDC) FORCE
	$(call stamp,$(VIEWS_DIR)/hearnet.v $(VIEWS_SPEF) $(VIEWS_SDC) flow/views_ports.tcl $(LAYOUT_COMMON))

$(VIEWS_WORK)/ports.tsv: $(VIEWS_WORK)/ports.sum
	$(call views_session,flow/views_ports.tcl,$(VIEWS_WORK)/ports.log,VIEWS_VERILOG=$(VIEWS_DIR)/hearnet.v \
		VIEWS_SDC_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
		$(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/hearnet_$(corner).spef \
		VIEWS_LIBS_$(corner)="$(VIEWS_LIBS_$(corner))") VIEWS_PORTS=$@)

# Timing models, one session for each mode and corner
define views_liberty
$(VIEWS_WORK)/lib_$1_$2.sum: $(VIEWS_WORK)/hearnet.odb $(VIEWS_DIR)/hearnet_$1.sdc $(VIEWS_DIR)/hearnet_$2.spef FORCE
	$$(call stamp,$(VIEWS_WORK)/hearnet.odb $(VIEWS_DIR)/hearnet_$1.sdc $(VIEWS_DIR)/hearnet_$2.spef \
		flow/views_liberty.tcl $(LAYOUT_COMMON) $$(VIEWS_LIBS_$2))

$(VIEWS_DIR)/hearnet_$1_$2.lib: $(VIEWS_WORK)/lib_$1_$2.sum
	$$(call views_session,flow/views_liberty.tcl,$(VIEWS_WORK)/lib_$1_$2.log,SLOW_LIBS="$$(VIEWS_LIBS_$2)" \
		VIEWS_DB=$(VIEWS_WORK)/hearnet.odb VIEWS_MODE=$1 VIEWS_CORNER=$2 VIEWS_SDC=$(VIEWS_DIR)/hearnet_$1.sdc \
		VIEWS_SPEF=$(VIEWS_DIR)/hearnet_$2.spef VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$1_$2.sdc VIEWS_LIBERTY=$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(mode),$(corner)))))

# Figures for the integration notes
# With sign-off's parasitics, the summary holds the views' clock arrivals and port slacks to those
# of the clock report on the same layout, within 10 ps.
VIEWS_CLOCK_RECORDS ?=

$(VIEWS_DIR)/summary.txt: $(VIEWS_FILES) $(VIEWS_WORK)/arrivals.tsv $(VIEWS_WORK)/ports.tsv flow/views_summary.py FORCE
	@python3 flow/views_summary.py --views $(VIEWS_DIR) --run $(VIEWS_LAYOUT_RUN) --corners $(VIEWS_CORNERS) \
		--signoff $(VIEWS_SIGNOFF_REPORT) --hold-table $(VIEWS_HOLD_TABLE) \
		$(if $(VIEWS_CLOCK_RECORDS),--clock-records $(VIEWS_CLOCK_RECORDS)) > $@.new \
		|| { cat $@.new; rm -f $@.new; echo "FAIL views: summary"; exit 1; }
	@mv $@.new $@
	@cat $@

# Checks
views-check: $(VIEWS_FILES) $(VIEWS_WORK)/floorplan.json
	@start=$$(date +%s); \
	timeout $(VIEWS_TIMEOUT) python3 tests/check_views.py --views $(VIEWS_DIR) --plan $(VIEWS_WORK)/floorplan.json \
		--timer "$(LAYOUT_RUN)" --work $(VIEWS_WORK)/check --corners $(VIEWS_CORNERS); \
	echo "views-check in $$(( $$(date +%s) - start )) s"

VIEWS_BAD := tests/cases/views_bad

views-check-bad: LAYOUT_THREADS := 4
views-check-bad:
	@mkdir -p $(VIEWS_WORK)/bad
	@status=0; timeout $(VIEWS_TIMEOUT) python3 tests/check_views.py --views $(VIEWS_BAD) --plan $(VIEWS_BAD)/floorplan.json \
		--timer "$(LAYOUT_RUN)" --work $(VIEWS_WORK)/bad > $(VIEWS_WORK)/bad/check.log 2>&1 || status=$$?; \
	cat $(VIEWS_WORK)/bad/check.log; \
	missing=$$(grep -vxF -f $(VIEWS_WORK)/bad/check.log $(VIEWS_BAD)/expected.txt || true); \
	if [ $$status -eq 1 ] && [ -z "$$missing" ] \
		&& [ $$(grep -c '^FAIL ' $(VIEWS_WORK)/bad/check.log) -eq $$(grep -c . $(VIEWS_BAD)/expected.txt) ]; then \
		echo "PASS views-check-bad: every fault of $(VIEWS_BAD) reported, and nothing else"; \
	else \
		echo "FAIL views-check-bad: exit $$status; expected and not reported: $${missing:-none}"; exit 1; \
	fi
