# Mutants that passed every bench run until a run was added for each. Every mutant is patched
# into a copy of rtl/, and the named run must fail on it with the named line. A patch must apply
# exactly, with no fuzz, so that a changed line stops the check instead of moving the mutant.
BENCH_KILLS := port_valid_unreset
BENCH_KILL_DIR = $(BUILD)/bench-kills

# The port register's valid bit of an ingress lane keeps its value through the core reset. Where
# the reset meets a beat, the lane takes it for a stray beat once the reset ends, and the stray
# counter of that input (0x0228 to 0x022f) reads 1 instead of 0.
BENCH_KILL_RUN_port_valid_unreset := latereset
BENCH_KILL_LINE_port_valid_unreset := register 022[89a-f] reads 00000001, expected 00000000

.PHONY: bench-kills
bench-kill-%: FORCE
	@run=$(BENCH_KILL_RUN_$*); dir=$(BENCH_KILL_DIR)/$*; \
	test -n "$$run" || { echo "bench kill $*: FAIL, no run named for this mutant"; exit 1; }; \
	rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $$dir \
	    < tests/mutants/$*.patch > $$dir/patch.log 2>&1; then \
	  cat $$dir/patch.log; echo "bench kill $*: FAIL, tests/mutants/$*.patch does not apply"; exit 1; \
	fi; \
	design="$$dir/rtl/xbar_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v '/xbar_pkg.sv$$' | sort | tr '\n' ' ') $(sort $(wildcard models/*.v))"; \
	if $(MAKE) --no-print-directory bench-$$run BENCH_DESIGN="$$design" BENCH_DIR=$$dir/tb > $$dir/check.log 2>&1; then \
	  echo "bench kill $*: FAIL, the $$run run passed on the mutant"; exit 1; \
	fi; \
	log=$$dir/tb/runs/$$run.log; \
	if grep -q -e 'BENCH FAIL .*$(BENCH_KILL_LINE_$*)' $$log 2>/dev/null; then \
	  grep -m 1 -e 'BENCH FAIL .*$(BENCH_KILL_LINE_$*)' $$log; \
	  echo "bench kill $*: PASS, the $$run run fails on the mutant"; \
	else \
	  tail -n 5 $$dir/check.log; \
	  echo "bench kill $*: FAIL, the $$run run failed for another reason"; exit 1; \
	fi

bench-kills:
	@failed=0; \
	for mutant in $(BENCH_KILLS); do \
	  $(MAKE) --no-print-directory bench-kill-$$mutant || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench kills: FAIL, $$failed of $(words $(BENCH_KILLS)) mutants not shown"; exit 1; fi; \
	echo "bench kills: PASS, $(words $(BENCH_KILLS)) of $(words $(BENCH_KILLS)) mutants fail their run"
