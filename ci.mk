# Continuous integration and the whole sign-off, included by the Makefile

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/hearnet.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= build/signoff/hearnet
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: ci ci-eco ci-b ci-model ci-bench ci-flow ci-early ci-checks flow-checks flow-gate flow-gate-bad signoff signoff-layouts signoff-layout-release release

ci: ci-model ci-bench ci-flow ci-early ci-checks ci-eco ci-b

# Model and generated cases
ci-model:
	python3 model/gen_cases.py --check
	python3 -m pytest -q tests/test_model.py

# Sign-off on the RTL and the testbench
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) bench-saturate bench-taps4

# Release 1.1: the patched copy's bench and the ECO's layout
ci-eco:
	$(MAKE) eco-bench eco-fault-late
	$(MAKE) eco-gds

# Hear-Net B's floorplan and scan targets on its placement
ci-b:
	$(MAKE) b-check-floorplan

# Layout at full size through detailed routing, held to the pending list
ci-flow:
	$(MAKE) flow FLOW_LAST=gds
	$(MAKE) flow-gate flow-gate-bad

flow-checks: $(FLOW_OUT)/7_route.odb
	$(LAYOUT_RUN) flow/final_checks.tcl > $(FLOW_OUT)/final_checks.log 2>&1 \
		|| { tail -30 $(FLOW_OUT)/final_checks.log; exit 1; }

flow-gate: flow-checks
	python3 tests/flow_gate.py --checks $(FLOW_OUT)/final_checks.log --pending signoff/pending

flow-gate-bad:
	! python3 tests/flow_gate.py --checks tests/cases/flow_gate_bad/checks.log \
		--pending tests/cases/flow_gate_bad/pending > build/flow_gate_bad.log
	grep -q "FAIL  unrouted_nets 3" build/flow_gate_bad.log
	@echo "PASS flow-gate-bad: an unlisted open net fails the gate"

# Constraints and taps on the placed design
ci-early: $(FLOW_OUT)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_OUT)/4_place.def --out build/signoff_early

# Project checks
ci-checks: check-floorplan outline-check outline-check-bad floorplan-fit-bad views-check views-check-bad scan-check scan-check-bad xcheck xcheck-bad equiv equiv-bad clock-report hold-table hold-table-bad electrical-margin electrical-margin-bad

# Everything from a clean checkout to GDS, then the whole sign-off, the project's checks and the
# views, for release 1.0, then for the ECO of release 1.1 on it, then for Hear-Net B
signoff:
	$(MAKE) -j 2 signoff-layouts
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(MAKE) ci-checks
	$(MAKE) views-summary VIEWS_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json
	$(MAKE) eco-signoff
	$(MAKE) b-signoff

# Release 1.0's layout and B's are independent, so they run side by side.
signoff-layouts: signoff-layout-release b-flow

signoff-layout-release:
	$(MAKE) flow FLOW_LAST=gds

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release ECO_SIGNOFF_OUT=build/signoff/release_eco \
		B_SIGNOFF_OUT=build/signoff/release_b
