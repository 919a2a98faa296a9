# Continuous integration and the whole sign-off, included by the Makefile

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/hearnet.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= build/signoff/hearnet
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: ci ci-eco ci-b ci-model ci-bench ci-flow ci-early ci-checks flow-checks flow-gate flow-gate-bad signoff signoff-layouts \
	signoff-layout-release release power-table power-table-bad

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
ci-checks: check-floorplan outline-check outline-check-bad floorplan-fit-bad views-check views-check-bad scan-check scan-check-bad xcheck xcheck-bad equiv equiv-bad clock-report hold-table hold-table-bad targets-bad electrical-margin electrical-margin-bad \
	power-table-bad density-bad spares-check-bad driven-check-bad

# Everything from a clean checkout to GDS, then the whole sign-off, the project's checks and the
# views, for release 1.0, then for the ECO of release 1.1 on it, then for release 2.1 and the
# metal-only rehearsal on it, the spares' checks on both, and the density and power tables of the
# releases. Release 2.0 is rebuilt from its own release commit (README). A part that fails does not
# stop the later ones, so that one run judges all four, and the target fails at the end, naming
# every part that failed.
signoff:
	$(MAKE) -j 2 signoff-layouts
	@failed=; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed sign-off"; \
	$(MAKE) -k ci-checks CLOCK_PARASITICS=$(SIGNOFF_OUT) || failed="$$failed checks"; \
	$(MAKE) views-summary VIEWS_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json || failed="$$failed views-summary"; \
	$(MAKE) eco-signoff || failed="$$failed eco-signoff"; \
	$(MAKE) b21-signoff || failed="$$failed b21-signoff"; \
	$(MAKE) r21-signoff || failed="$$failed r21-signoff"; \
	$(MAKE) -k spares-check driven-check r21-net-changes r21-flag-timing r21-flag-timing-bad || failed="$$failed spare-checks"; \
	$(MAKE) -k density power-table || failed="$$failed tables"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff:$$failed"; exit 1; fi; \
	echo "PASS signoff: release 1.0, release 1.1, release 2.1 and the metal-only rehearsal"

# Power by component of the four sign-off runs
POWER_TABLE := build/power_table.rst

power-table:
	python3 flow/power_table.py --run "release 1.0=$(SIGNOFF_OUT)" --run "release 1.1=$(ECO_SIGNOFF_OUT)" \
		--run "release 2.1=$(B21_SIGNOFF_OUT)" --run "rehearsal=$(R21_SIGNOFF_OUT)" > $(POWER_TABLE).new
	mv $(POWER_TABLE).new $(POWER_TABLE)
	head -n 30 $(POWER_TABLE)

# The power table must refuse an instance list that does not add up to the total (exit 1) and a
# line it cannot parse (exit 2), and print no table for either.
power-table-bad:
	@mkdir -p $(CHECK_DIR)
	@code=0; python3 flow/power_table.py --run sum=tests/cases/power_bad/sum \
		> $(CHECK_DIR)/power_bad_sum.rst 2> $(CHECK_DIR)/power_bad_sum.log || code=$$?; \
	[ $$code -eq 1 ] && [ ! -s $(CHECK_DIR)/power_bad_sum.rst ] \
		&& grep -qF "add up to 0.8000 mW, but power_mw is 1.0000 mW" $(CHECK_DIR)/power_bad_sum.log \
		|| { cat $(CHECK_DIR)/power_bad_sum.log; echo "FAIL $@: case sum, exit $$code, not 1 with the sums"; exit 1; }
	@code=0; python3 flow/power_table.py --run unparseable=tests/cases/power_bad/unparseable \
		> $(CHECK_DIR)/power_bad_unparseable.rst 2> $(CHECK_DIR)/power_bad_unparseable.log || code=$$?; \
	[ $$code -eq 2 ] && [ ! -s $(CHECK_DIR)/power_bad_unparseable.rst ] \
		&& grep -qF "instances.tsv line 4: expected 6 tab-separated fields" $(CHECK_DIR)/power_bad_unparseable.log \
		|| { cat $(CHECK_DIR)/power_bad_unparseable.log; echo "FAIL $@: case unparseable, exit $$code, not 2 naming line 4"; exit 1; }
	@echo "PASS $@: both broken cases fail as they should"

# Release 1.0's layout and release 2.1's are independent, so they run side by side.
signoff-layouts: signoff-layout-release b21-flow

signoff-layout-release:
	$(MAKE) flow FLOW_LAST=gds

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release ECO_SIGNOFF_OUT=build/signoff/release_eco \
		B21_SIGNOFF_OUT=build/signoff/release_b21 R21_SIGNOFF_OUT=build/signoff/release_r21
