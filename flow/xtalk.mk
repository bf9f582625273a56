# crosstalk delay bound: coupling at twice its value on late paths and at zero on early ones,
# for each level from its sign-off run and for the merged plane
XTALK = $(BUILD)/xtalk
XTALK_CHECK = python3 scripts/xtalk_check.py --threads $(THREADS)

# sign-off runs and merged extraction under test, and the folder the constraints are read from
PART_SIGNOFF_RUN ?= $(BUILD)/signoff/xbar_part
PLANE_SIGNOFF_RUN ?= $(BUILD)/signoff/xbar_plane
XTALK_MERGED ?= $(BUILD)/merged
XTALK_CONSTRAINTS ?= .
XTALK_INPUTS = --part-run $(PART_SIGNOFF_RUN) --plane-run $(PLANE_SIGNOFF_RUN) --constraints $(XTALK_CONSTRAINTS)

.PHONY: xtalk-part xtalk-plane xtalk-flat xtalk-flat-levels xtalk-selftest

xtalk-part:
	$(XTALK_CHECK) --level part $(XTALK_INPUTS) --out $(XTALK)/part

xtalk-plane:
	$(XTALK_CHECK) --level plane $(XTALK_INPUTS) --out $(XTALK)/plane

xtalk-flat: merged-extract
	$(XTALK_CHECK) --level flat $(XTALK_INPUTS) --merged $(XTALK_MERGED) --out $(XTALK)/flat

# both levels' parasitics read per copy, where no merged extraction is at hand
xtalk-flat-levels:
	$(XTALK_CHECK) --level flat-levels $(XTALK_INPUTS) --out $(XTALK)/flat-levels

# a hand-written block at SS, good and with each bad input
XTALK_CASE = tests/xtalk
XTALK_CASE_CHECK = $(XTALK_CHECK) --level case --corners SS --top xtalk_case --netlist $(XTALK_CASE)/case.v \
  --spef $(XTALK_CASE)/case.spef --libs $(call asap7_libs,SS,RVT) --least-telling 5
XTALK_CASE_GOOD = $(XTALK_CASE_CHECK) --sdc $(XTALK_CASE)/case.sdc --known-misses $(XTALK_CASE)/misses_none.tsv
XTALK_CASE_TIGHT = $(XTALK_CASE_CHECK) --sdc $(XTALK_CASE)/case_tight.sdc
XTALK_CASE_OUT = $(XTALK)/selftest

xtalk-selftest:
	$(call selftest_case,xtalk-good,0,xtalk case: PASS,$(XTALK_CASE_GOOD) --out $(XTALK_CASE_OUT)/good)
	$(call selftest_case,xtalk-fast-aggressor,0,out_q against c,$(XTALK_CASE_GOOD) --out $(XTALK_CASE_OUT)/fast_aggressor)
	$(call selftest_case,xtalk-factor-one,1,the SPEF gives,$(XTALK_CASE_GOOD) \
	  --reads $(XTALK_CASE)/reads_factor_one.txt --out $(XTALK_CASE_OUT)/factor_one)
	$(call selftest_case,xtalk-read-again,1,the SPEF gives,$(XTALK_CASE_GOOD) \
	  --reads $(XTALK_CASE)/reads_again.txt --out $(XTALK_CASE_OUT)/read_again)
	$(call selftest_case,xtalk-folded,1,the SPEF gives,$(XTALK_CASE_GOOD) \
	  --reads $(XTALK_CASE)/reads_folded.txt --out $(XTALK_CASE_OUT)/folded)
	$(call selftest_case,xtalk-few-coupled,1,carry enough coupling,$(XTALK_CASE_GOOD) --least-telling 20 \
	  --out $(XTALK_CASE_OUT)/few_coupled)
	$(call selftest_case,xtalk-miss,1,FAIL case/func/SS/setup: setup slack,$(XTALK_CASE_TIGHT) \
	  --known-misses $(XTALK_CASE)/misses_none.tsv --out $(XTALK_CASE_OUT)/miss)
	$(call selftest_case,xtalk-known-miss,0,xtalk case: PASS,$(XTALK_CASE_TIGHT) \
	  --known-misses $(XTALK_CASE)/misses_covered.tsv --out $(XTALK_CASE_OUT)/known_miss)
	$(call selftest_case,xtalk-known-miss-short,1,FAIL case/func/SS/setup: setup slack,$(XTALK_CASE_TIGHT) \
	  --known-misses $(XTALK_CASE)/misses_short.tsv --out $(XTALK_CASE_OUT)/known_miss_short)
	$(call selftest_case,xtalk-missing-spef,2,FAIL cannot run,$(XTALK_CASE_GOOD) --spef $(XTALK_CASE)/absent.spef \
	  --out $(XTALK_CASE_OUT)/missing_spef)

ci: xtalk-selftest
