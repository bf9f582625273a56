# crosstalk delay bound: coupling at twice its value late and at zero early where the neighbours'
# switching windows meet, at its own value where they cannot, for each level and the merged plane
XTALK = $(BUILD)/xtalk
XTALK_CHECK = python3 scripts/xtalk_check.py --threads $(THREADS)

# sign-off runs and merged extraction under test, and the folder the constraints are read from
PART_SIGNOFF_RUN ?= $(BUILD)/signoff/xbar_part
PLANE_SIGNOFF_RUN ?= $(BUILD)/signoff/xbar_plane
XTALK_MERGED ?= $(BUILD)/merged
XTALK_CONSTRAINTS ?= .

# folders where the macros' and the partition's views are found when a sign-off run has moved
XTALK_VIEWS ?= $(BUILD)/views $(BUILD)/part/views
XTALK_MISSES ?= flow/known_misses.tsv
XTALK_INPUTS = --part-run $(PART_SIGNOFF_RUN) --plane-run $(PLANE_SIGNOFF_RUN) --constraints $(XTALK_CONSTRAINTS) \
  --views $(XTALK_VIEWS) --known-misses $(XTALK_MISSES)

.PHONY: xtalk-part xtalk-plane xtalk-flat xtalk-selftest

xtalk-part:
	$(XTALK_CHECK) --level part $(XTALK_INPUTS) --out $(XTALK)/part

xtalk-plane:
	$(XTALK_CHECK) --level plane $(XTALK_INPUTS) --out $(XTALK)/plane

xtalk-flat: merged-extract
	$(XTALK_CHECK) --level flat $(XTALK_INPUTS) --merged $(XTALK_MERGED) --out $(XTALK)/flat

# a hand-written block at SS, good and with each bad input
XTALK_CASE = tests/xtalk
XTALK_CASE_CHECK = $(XTALK_CHECK) --level case --corners SS --top xtalk_case --netlist $(XTALK_CASE)/case.v \
  --spef $(XTALK_CASE)/case.spef --libs $(call asap7_libs,SS,RVT) --least-telling 5
XTALK_CASE_GOOD = $(XTALK_CASE_CHECK) --sdc $(XTALK_CASE)/case.sdc --known-misses $(XTALK_CASE)/misses_none.tsv
XTALK_CASE_TIGHT = $(XTALK_CASE_CHECK) --sdc $(XTALK_CASE)/case_tight.sdc
XTALK_CASE_OUT = $(XTALK)/selftest

# variants: y on a resistive wire beside clk_root, mid_d without a fall arrival, and c beside out_q
# sharp only in the early analysis
XTALK_CASE_WIRE = $(subst case.spef,case_wire.spef,$(XTALK_CASE_GOOD))
XTALK_CASE_EDGE = $(subst case.sdc,case_edge.sdc,$(XTALK_CASE_GOOD))
XTALK_CASE_EARLY = $(subst case.sdc,case_early.sdc,$(XTALK_CASE_GOOD))

# each fault put into the factors and the line that its failure must print, with @ for a space
XTALK_FAULTS = \
  overlap-nominal:takes@1@late@and@1@early@beside \
  quiet-late:takes@2@late@and@1@early@beside \
  quiet-early:takes@1@late@and@0@early@beside \
  async-synchronous:a_q@takes@1@late@and@1@early@beside@reg_d \
  reset-quiet:b_q@takes@1@late@and@1@early@beside@rst_n \
  missing-quiet:sum@takes@1@late@and@1@early@beside@quiet_d \
  no-period:late_d@takes@1@late@and@1@early@beside@clk_root \
  clock-span:clk_root@takes@2@late@and@0@early@beside@a_q \
  clock-rise-only:mid_d@takes@1@late@and@1@early@beside@clk_root \
  fold-nominal:SPEF@with@the@report

xtalk-selftest:
	$(call selftest_case,xtalk-good,0,xtalk case: PASS,$(XTALK_CASE_GOOD) --out $(XTALK_CASE_OUT)/good)
	$(call selftest_case,xtalk-fast-aggressor,0,fast-aggressor,\
	  grep '^out_q.*fast-aggressor' $(XTALK_CASE_OUT)/good/windows_func_SS.tsv)
	$(call selftest_case,xtalk-early-only,0,xtalk case: PASS,$(XTALK_CASE_EARLY) --out $(XTALK_CASE_OUT)/early)
	$(call selftest_case,xtalk-fast-aggressor-early,0,fast-aggressor,\
	  grep '^out_q.*fast-aggressor' $(XTALK_CASE_OUT)/early/windows_func_SS.tsv)
	$(call selftest_case,xtalk-early-only-late-slews,0,xtalk case: PASS,$(XTALK_CASE_EARLY) --fault late-slews \
	  --out $(XTALK_CASE_OUT)/early_late)
	$(call selftest_case,xtalk-fault-late-slews,1,,grep '^out_q.*fast-aggressor' $(XTALK_CASE_OUT)/early_late/windows_func_SS.tsv)
	$(call selftest_case,xtalk-load-arrival,0,xtalk case: PASS,$(XTALK_CASE_WIRE) --out $(XTALK_CASE_OUT)/wire)
	$(call selftest_case,xtalk-load-arrival-factor,0,,grep -P '^factor\ty\tclk_root\t\S+\t2\t0$$' \
	  $(XTALK_CASE_OUT)/wire/factors_func_SS.tsv)
	$(call selftest_case,xtalk-fault-driver-only,0,xtalk case: PASS,$(XTALK_CASE_WIRE) --fault driver-only \
	  --out $(XTALK_CASE_OUT)/wire_driver)
	$(call selftest_case,xtalk-fault-driver-only-factor,1,,grep -P '^factor\ty\tclk_root\t\S+\t2\t0$$' \
	  $(XTALK_CASE_OUT)/wire_driver/factors_func_SS.tsv)
	$(call selftest_case,xtalk-one-edge,0,xtalk case: PASS,$(XTALK_CASE_EDGE) --out $(XTALK_CASE_OUT)/edge)
	$(call selftest_case,xtalk-one-edge-factor,0,,grep -P '^factor\tclk_root\tmid_d\t\S+\t2\t0$$' \
	  $(XTALK_CASE_OUT)/edge/factors_func_SS.tsv)
	$(call selftest_case,xtalk-fault-edge-kept,0,xtalk case: PASS,$(XTALK_CASE_EDGE) --fault edge-kept \
	  --out $(XTALK_CASE_OUT)/edge_kept)
	$(call selftest_case,xtalk-fault-edge-kept-factor,1,,grep -P '^factor\tclk_root\tmid_d\t\S+\t2\t0$$' \
	  $(XTALK_CASE_OUT)/edge_kept/factors_func_SS.tsv)
	$(call selftest_case,xtalk-factor-one,1,the SPEF gives,$(XTALK_CASE_GOOD) \
	  --reads $(XTALK_CASE)/reads_factor_one.txt --out $(XTALK_CASE_OUT)/factor_one)
	$(call selftest_case,xtalk-read-again,1,the SPEF gives,$(XTALK_CASE_GOOD) \
	  --reads $(XTALK_CASE)/reads_again.txt --out $(XTALK_CASE_OUT)/read_again)
	$(call selftest_case,xtalk-folded,1,the SPEF gives,$(XTALK_CASE_GOOD) \
	  --reads $(XTALK_CASE)/reads_folded.txt --out $(XTALK_CASE_OUT)/folded)
	$(call selftest_case,xtalk-few-coupled,1,carry enough coupling,$(XTALK_CASE_GOOD) --least-telling 20 \
	  --out $(XTALK_CASE_OUT)/few_coupled)
	@set -e; for entry in $(XTALK_FAULTS); do \
	  fault=$${entry%%:*}; line=$$(echo "$${entry#*:}" | tr @ ' '); \
	  echo "case xtalk-fault-$$fault"; \
	  status=0; out=$$($(XTALK_CASE_GOOD) --fault $$fault --out $(XTALK_CASE_OUT)/fault_$$fault 2>&1) || status=$$?; \
	  printf '%s\n' "$$out" | grep '^FAIL\|^xtalk case' | sed 's/^/  /'; \
	  if [ $$status -ne 1 ]; then \
	    echo "SELFTEST FAIL xtalk-fault-$$fault: exit status $$status, expected 1"; exit 1; fi; \
	  if ! printf '%s\n' "$$out" | grep -qF -- "$$line"; then \
	    echo "SELFTEST FAIL xtalk-fault-$$fault: no line with '$$line'"; exit 1; fi; \
	done
	$(call selftest_case,xtalk-fault-other-corner,1,factors taken from,$(XTALK_CASE_GOOD) --corners SS FF \
	  --fast-libs $(call asap7_libs,FF,RVT) --fault other-corner --out $(XTALK_CASE_OUT)/fault_other_corner)
	$(call selftest_case,xtalk-miss,1,FAIL case/func/SS/setup:,$(XTALK_CASE_TIGHT) \
	  --known-misses $(XTALK_CASE)/misses_none.tsv --out $(XTALK_CASE_OUT)/miss)
	$(call selftest_case,xtalk-known-miss,0,xtalk case: PASS,$(XTALK_CASE_TIGHT) \
	  --known-misses $(XTALK_CASE)/misses_covered.tsv --out $(XTALK_CASE_OUT)/known_miss)
	$(call selftest_case,xtalk-known-miss-short,1,under the windowed bound against its entry,$(XTALK_CASE_TIGHT) \
	  --known-misses $(XTALK_CASE)/misses_short.tsv --out $(XTALK_CASE_OUT)/known_miss_short)
	$(call selftest_case,xtalk-session-entry,1,names no single endpoint,$(XTALK_CASE_TIGHT) \
	  --known-misses $(XTALK_CASE)/misses_session.tsv --out $(XTALK_CASE_OUT)/session_entry)
	$(call selftest_case,xtalk-missing-spef,2,FAIL cannot run,$(XTALK_CASE_GOOD) --spef $(XTALK_CASE)/absent.spef \
	  --out $(XTALK_CASE_OUT)/missing_spef)

ci: xtalk-selftest
