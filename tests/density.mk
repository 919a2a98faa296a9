# Metal density of the released GDS, with a bad input it must catch

DENSITY_DIR := build/density
DENSITY_GDS_1_1 ?= build/eco/flow/hearnet.gds
DENSITY_GDS_2_1 ?= build/b21/touchup_flow/hearnet.gds
DENSITY_STEP ?= 20
DENSITY_THREADS := 4
DENSITY_PYTHON ?= python3
DENSITY_SCRIPT := tests/metal_density.py
DENSITY_BAD_CASE := tests/cases/density_bad/make_case.py

.PHONY: density density-bad

# One check: name $1, log $2, steps in variable $3, as signoff_check in tests/signoff_checks.mk:
# the steps run under set -e with their output in the log, and the trap prints exactly one PASS
# or FAIL line, so that a crash or time-out anywhere fails the check too.
define density_check
@mkdir -p $(dir $2); set -eo pipefail; start=$$(date +%s); exec 3>&1 > $2 2>&1; \
trap 'status=$$?; exec >&3 2>&1; seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v "^[[:space:]]*$$" $2 | tail -n 1); \
	if [ $$status -eq 0 ]; then cat $2; echo "PASS $1: $$last ($$seconds s)"; \
	else tail -n 20 $2; echo "FAIL $1: exit $$status after $$seconds s, see $2"; fi; \
	exit $$status' EXIT; \
$($3)
endef

# Script run $1 on GDS $2 into report $3, with every window in the TSV beside it; its summary
# lines go to the log
density_run = \
	echo "$1: $2 (sha256 $$(sha256sum $2 | cut -c1-16))"; \
	timeout 900 $(DENSITY_PYTHON) $(DENSITY_SCRIPT) --gds $2 --name $1 --out $3 --windows $(3:.txt=_windows.tsv) \
		--step $(DENSITY_STEP) --threads $(DENSITY_THREADS) | grep -E "^(SUMMARY|ABOVE|CANNOT|RESULT)"; \
	echo

density_steps = \
	$(call density_run,release-1.1,$(DENSITY_GDS_1_1),$(DENSITY_DIR)/release_1_1.txt); \
	$(call density_run,release-2.1,$(DENSITY_GDS_2_1),$(DENSITY_DIR)/release_2_1.txt); \
	echo "reports in $(DENSITY_DIR)/release_1_1.txt and release_2_1.txt; nothing above a maximum"

# The GDS files are prerequisites under their absolute names: eco.mk and b.mk have rules for
# build/eco/flow/hearnet.gds and build/b21/touchup_flow/hearnet.gds, and a prerequisite spelt so would
# make `make density` rerun those flows into the release run's build folder. Under another name
# make has no rule for them and only requires that they exist.
density: $(abspath $(DENSITY_GDS_1_1) $(DENSITY_GDS_2_1))
	$(call density_check,$@,$(DENSITY_DIR)/density.log,density_steps)

density_bad_steps = \
	rm -rf $(DENSITY_DIR)/bad; mkdir -p $(DENSITY_DIR)/bad; \
	$(DENSITY_PYTHON) $(DENSITY_BAD_CASE) $(DENSITY_DIR)/bad/density_bad.gds; \
	status=0; timeout 300 $(DENSITY_PYTHON) $(DENSITY_SCRIPT) --gds $(DENSITY_DIR)/bad/density_bad.gds \
		--name density_bad --out $(DENSITY_DIR)/bad/report.txt --step $(DENSITY_STEP) \
		--threads $(DENSITY_THREADS) || status=$$?; \
	[ $$status -eq 1 ] || { echo "the script exited $$status on the bad case, not 1"; exit 1; }; \
	grep -F "ABOVE MAXIMUM: Metal3 window (" $(DENSITY_DIR)/bad/report.txt \
		|| { echo "the report does not name a Metal3 window above the maximum"; exit 1; }; \
	echo "exit 1, the planted Metal3 window named above the maximum"

density-bad:
	$(call density_check,$@,$(DENSITY_DIR)/density_bad.log,density_bad_steps)
