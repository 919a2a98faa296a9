# Equivalence of a netlist with the RTL by eqcheck, included by tests/signoff_checks.mk.
# The includer sets EQUIV_TOP, EQUIV_FILES, EQUIV_SDC, EQUIV_LIBS, EQUIV_CLOCKS,
# EQUIV_CONSTANTS (name=value words) and EQUIV_REMOVED (outputs that the netlist lacks).

EQUIV_JOB := tools/equiv_job.yaml
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
EQUIV_SYNTH_TIMEOUT ?= 900

# Exit codes of eqcheck: 1 is a proven difference, 2 and above no answer or a refused input.
EQUIV_EQUAL := 0
EQUIV_DIFFERS := 1

# Proof of netlist $2 in run folder $1, with $3 passed on to the netlist copy. Shell commands
# for a recipe under set -e. The exit code of eqcheck is left in $1/exit.
#
# Synthesis runs again on the same inputs to write its inner stages, which only guide the
# search. eqcheck refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real folder with all its inputs in in/.
equiv_run = \
	folder=$$(realpath -m $1); \
	rm -rf $$folder/in $$folder/synthesis $$folder/exit; \
	mkdir -p $$folder/in; \
	SYNTH_TOP=$(EQUIV_TOP) SYNTH_FILES="$(EQUIV_FILES)" SYNTH_SDC=$(EQUIV_SDC) SYNTH_LIBS="$(EQUIV_LIBS)" \
		SYNTH_OUT=$$folder/synthesis SYNTH_STAGES=$$folder/in/stages SYNTH_THREADS=$(EQUIV_THREADS) \
		timeout $(EQUIV_SYNTH_TIMEOUT) $(SYNTH_RUN) > $$folder/synthesis.log 2>&1 \
		|| { tail -20 $$folder/synthesis.log; exit 1; }; \
	timeout 600 $(SYNTH) ref --top $(EQUIV_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		$(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) --findings $$folder/in/ref.findings \
		-o $$folder/in/ref.v $(EQUIV_FILES) > $$folder/ref.log 2>&1 \
		|| { tail -20 $$folder/ref.log; exit 1; }; \
	timeout 600 python3 tools/equiv_netlist.py $2 $$folder/in/net.v --remove-port $(EQUIV_REMOVED) $3; \
	libs=$$(for lib in $(EQUIV_LIBS); do printf "'%s', " "$$(realpath $$lib)"; done); \
	clocks=$$(printf "'%s', " $(EQUIV_CLOCKS)); \
	constants=$$(printf '%s, ' $(EQUIV_CONSTANTS) | sed 's/=/: /g'); \
	sed -e "s|@TOP@|$(EQUIV_TOP)|g" -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|$${clocks%, }|" \
		-e "s|@CONSTANTS@|$${constants%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET)|" $(EQUIV_JOB) > $$folder/job.yaml; \
	if grep -n '@[A-Z]*@' $$folder/job.yaml; then exit 1; fi; \
	status=0; \
	(cd $$folder && timeout $$(($(EQUIV_BUDGET) + 300)) $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1) || status=$$?; \
	echo $$status > $$folder/exit; \
	grep -h 'Verdict\|suspect:' $$folder/eqcheck.out | cut -c1-400 || true
