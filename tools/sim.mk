# testbench runs in Poppy, each with its verdict

BENCH_TOP := xbar_tb
BENCH_RUNS := workload latency rate stall limit regreset cutshort errors table resets readback readwait latereset
BENCH_FOURSTATE_RUN := resets
BENCH_PERIOD_NS := 0.869
BENCH_FILES := tb/xbar_tb_pkg.sv tb/xbar_tb_partner.sv tb/xbar_tb_receiver.sv tb/xbar_tb.sv
BENCH_DESIGN ?= rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard models/*.v))
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# the bench reads its cases from tests/cases/ beside its own sources
BENCH_DATA := $(wildcard tests/cases/*.hex)
BENCH_DIR := $(BUILD)/tb
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_OPTIONS := --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# a run passes when its last line, apart from the simulator's own report, is BENCH PASS
define bench_runs
	@mkdir -p $(BENCH_DIR)/runs
	@failed=0; \
	for run in $(1); do \
	  log=$(BENCH_DIR)/runs/$$run.log; \
	  $(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "bench $$run: PASS"; \
	  else \
	    echo "bench $$run: FAIL"; grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi
endef

$(BENCH_BIN): $(BENCH_DESIGN) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	@poppy verilate --binary $(BENCH_OPTIONS) -j $(THREADS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj $(BENCH_DESIGN) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench bench-fourstate
bench: $(BENCH_BIN) $(BENCH_DATA)
	$(call bench_runs,$(BENCH_RUNS))

bench-%: $(BENCH_BIN) $(BENCH_DATA)
	$(call bench_runs,$*)

# four-state run: no control output may be unknown once the reset has acted
bench-fourstate: $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_DATA)
	@mkdir -p $(BENCH_DIR)/fourstate
	@printf '%s\n' $(BENCH_DESIGN) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_DIR)/fourstate/files.f
	@log=$(BENCH_DIR)/fourstate/run.log; \
	poppy sim -f $(BENCH_DIR)/fourstate/files.f --top $(BENCH_TOP) --threads $(THREADS) --timescale 1ns/1ps \
	  +test=$(BENCH_FOURSTATE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	status=$$?; last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "bench fourstate: PASS"; \
	else \
	  echo "bench fourstate: FAIL"; grep -m 5 -e 'BENCH FAIL' -e 'rror' $$log; exit 1; \
	fi

# the four-state run on a copy of the RTL whose credit return leaves its pending counts unreset
# must fail on an unknown control output
BENCH_FOURSTATE_BAD := tests/fourstate/pending_unreset.patch

.PHONY: bench-fourstate-selftest
bench-fourstate-selftest:
	@dir=$(BENCH_DIR)/fourstate-selftest; \
	rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $$dir \
	    < $(BENCH_FOURSTATE_BAD) > $$dir/patch.log 2>&1; then \
	  cat $$dir/patch.log; echo "bench fourstate selftest: FAIL, $(BENCH_FOURSTATE_BAD) does not apply"; exit 1; \
	fi; \
	design="$$dir/rtl/xbar_pkg.sv $$(ls $$dir/rtl/*.sv | grep -v '/xbar_pkg.sv$$' | sort | tr '\n' ' ') $(sort $(wildcard models/*.v))"; \
	if $(MAKE) --no-print-directory bench-fourstate BENCH_DESIGN="$$design" BENCH_DIR=$$dir > $$dir/check.log 2>&1; then \
	  echo "bench fourstate selftest: FAIL, the run passed without the pending count reset"; exit 1; \
	fi; \
	if grep -q 'unknown control output: in_credit' $$dir/fourstate/run.log; then \
	  grep -m 1 'unknown control output' $$dir/fourstate/run.log; \
	  echo "bench fourstate selftest: PASS, the run fails on the unknown credit pulses"; \
	else \
	  tail -n 5 $$dir/check.log; \
	  echo "bench fourstate selftest: FAIL, the run failed for another reason"; exit 1; \
	fi

# latency run from random start states, with the reset chain printed on the first edges
BENCH_START_SEEDS := $(shell seq 1 40)
BENCH_START_DIR := $(BENCH_DIR)/random_start
BENCH_START_BIN := $(BENCH_START_DIR)/obj/V$(BENCH_TOP)
BENCH_START_PROBE := scripts/reset_chain_probe.sv

$(BENCH_START_BIN): $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_START_PROBE)
	@mkdir -p $(BENCH_START_DIR)
	@poppy verilate --binary $(BENCH_OPTIONS) --x-initial unique --x-assign unique -j $(THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_START_DIR)/obj $(BENCH_DESIGN) $(BENCH_CELLS) $(BENCH_FILES) \
	  $(BENCH_START_PROBE) > $(BENCH_START_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_START_DIR)/build.log; exit 1; }

.PHONY: bench-random-start
bench-random-start: $(BENCH_START_BIN) $(BENCH_DATA)
	@failed=0; \
	for seed in $(BENCH_START_SEEDS); do \
	  log=$(BENCH_START_DIR)/seed$$seed.log; \
	  $(BENCH_START_BIN) +verilator+rand+reset+2 +verilator+seed+$$seed +test=latency \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^probe ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    echo "seed $$seed: PASS"; \
	  else \
	    echo "seed $$seed: FAIL"; grep -e '^probe ' -e 'Assertion failed' -e 'BENCH FAIL' $$log | head -n 6; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "random start: $$failed of $(words $(BENCH_START_SEEDS)) runs failed"; \
	[ $$failed -eq 0 ]
