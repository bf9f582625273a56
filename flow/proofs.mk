SURVIVOR_DIR = $(BUILD)/survivors

# surviving mutants by their number in sign-off's draws, and the harness of each
SURVIVORS = 12 109 96
SURVIVOR_HARNESS_12 = inbound
SURVIVOR_HARNESS_109 = inbound
SURVIVOR_HARNESS_96 = column

# Each mutant is patched into a copy of rtl/, and the harness compares it with the
# current rtl/. A patch must apply exactly, with no fuzz, so that a changed line
# stops the proof instead of moving the mutant.
# $(call survivor_run,FOLDER,HARNESS,PATCHES) leaves the prover's exit status in FOLDER/status
SBY ?= sby

define survivor_run
	@test -n "$(2)" || { echo "$(1): no harness for this mutant"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/mutant
	cp -r rtl $(1)/
	cp -r rtl $(1)/mutant/
	for patch in $(3); do patch -d $(1)/mutant -p1 -s --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	cp tests/formal/icg_cell.sv tests/formal/$(2)_miter.sv tests/formal/$(2).sby $(1)/
	cd $(1) && { $(SBY) -f -d run $(2).sby > sby.log 2>&1; echo $$? > status; }
	@grep -E 'summary: (engine_|successful|  failed)|DONE' $(1)/sby.log | sed 's/^SBY [0-9:]* //; s/^/  /'
endef

survivor-proof-%: FORCE
	$(call survivor_run,$(SURVIVOR_DIR)/$*,$(SURVIVOR_HARNESS_$*),tests/formal/survivor_$*.patch)
	@if [ "$$(cat $(SURVIVOR_DIR)/$*/status)" != 0 ] \
	  || ! grep -q 'DONE (PASS, rc=0)' $(SURVIVOR_DIR)/$*/sby.log \
	  || ! grep -q 'successful proof by k-induction' $(SURVIVOR_DIR)/$*/sby.log; then \
	  echo "survivor-proof-$*: no passing proof (exit status $$(cat $(SURVIVOR_DIR)/$*/status))"; exit 1; fi

# A bad case adds a change that the harness must see to the survivor's own patch. It
# passes only on a counterexample at one of the harness's assertions, so that an
# error, time-out or undecided proof fails here too.
survivor-bad-%: FORCE
	$(call survivor_run,$(SURVIVOR_DIR)/$*-bad,$(SURVIVOR_HARNESS_$*),\
	  tests/formal/survivor_$*.patch tests/formal/bad_$(SURVIVOR_HARNESS_$*).patch)
	@if [ "$$(cat $(SURVIVOR_DIR)/$*-bad/status)" != 2 ] \
	  || ! grep -q 'DONE (FAIL, rc=2)' $(SURVIVOR_DIR)/$*-bad/sby.log \
	  || ! grep -q 'failed assertion .* at $(SURVIVOR_HARNESS_$*)_miter\.sv:' $(SURVIVOR_DIR)/$*-bad/sby.log; then \
	  echo "survivor-bad-$*: no counterexample (exit status $$(cat $(SURVIVOR_DIR)/$*-bad/status))"; exit 1; fi

# every case with its wall time; the target fails if any failed
# $(call survivor_list,TARGET PREFIX,LIST)
define survivor_list
	@mkdir -p $(SURVIVOR_DIR); : > $(2); failed=0; \
	for mutant in $(SURVIVORS); do \
	  echo "== $(1)$$mutant"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(1)$$mutant; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%s\t%d s\t%s\n' "$$verdict" $$(($$(date +%s) - start)) "$(1)$$mutant" >> $(2); \
	done; \
	cat $(2); \
	if [ $$failed -ne 0 ]; then echo "$(1)*: $$failed of $(words $(SURVIVORS)) failed"; exit 1; fi
endef

.PHONY: survivor-proofs survivor-proofs-selftest
survivor-proofs:
	$(call survivor_list,survivor-proof-,$(SURVIVOR_DIR)/proofs.txt)

survivor-proofs-selftest:
	$(call survivor_list,survivor-bad-,$(SURVIVOR_DIR)/selftest.txt)
