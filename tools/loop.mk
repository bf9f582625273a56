# credit loops in Poppy, with the partner and receiver timing of the specification

LOOP_TOP := xbar_loop_tb
LOOP_FILES := tests/loop/xbar_loop_pkg.sv tests/loop/xbar_loop_partner.sv tests/loop/xbar_loop_receiver.sv \
  tests/loop/xbar_loop_tb.sv
LOOP_RUNS := ingress egress both
LOOP_SLIPS := ingress egress
LOOP_RTL ?= rtl
LOOP_DIR ?= $(BUILD)/loop/check
LOOP_DESIGN = $(LOOP_RTL)/xbar_pkg.sv $(filter-out $(LOOP_RTL)/xbar_pkg.sv,$(sort $(wildcard $(LOOP_RTL)/*.sv))) \
  $(sort $(wildcard models/*.v))
LOOP_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LOOP_PERIOD_NS = $(BENCH_PERIOD_NS)
LOOP_BIN = $(LOOP_DIR)/obj/V$(LOOP_TOP)

$(LOOP_BIN): $(LOOP_RTL)/xbar_plane.sv $(LOOP_DESIGN) $(LOOP_FILES)
	@mkdir -p $(LOOP_DIR)
	@poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top-module $(LOOP_TOP) -Mdir $(LOOP_DIR)/obj $(LOOP_DESIGN) $(LOOP_CELLS) $(LOOP_FILES) \
	  > $(LOOP_DIR)/build.log 2>&1 || { tail -n 40 $(LOOP_DIR)/build.log; exit 1; }

# passes only with every run's PASS line and LOOP PASS as the last line before the simulator's report
.PHONY: loop-check
loop-check: $(LOOP_BIN)
	@test -n "$(LOOP_PERIOD_NS)" || { echo "loop check: FAIL, no clock period (BENCH_PERIOD_NS)"; exit 1; }
	@log=$(LOOP_DIR)/run.log; \
	$(LOOP_BIN) +period_ns=$(LOOP_PERIOD_NS) > $$log 2>&1; status=$$?; \
	grep -e '^loop ' -e '^LOOP FAIL ' $$log; \
	missing=0; \
	for run in $(LOOP_RUNS); do grep -q "^loop $$run: .* PASS$$" $$log || missing=1; done; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ $$missing -eq 0 ] && [ "$$last" = "LOOP PASS" ] \
	  && ! grep -q -e 'LOOP FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	  echo "loop check: PASS ($(LOOP_RTL))"; \
	else \
	  grep -m 5 -e '%Error' -e 'Assertion failed' $$log; \
	  echo "loop check: FAIL ($(LOOP_RTL), last line: $$last)"; exit 1; \
	fi

# each patch adds one register stage to one loop; the check must fail on that loop and on no other
.PHONY: loop-check-selftest
loop-check-selftest:
	@failed=0; \
	for slip in $(LOOP_SLIPS); do \
	  dir=$(BUILD)/loop/$${slip}_slip; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $$dir \
	      < tests/loop/$${slip}_slip.patch > $$dir/patch.log 2>&1; then \
	    cat $$dir/patch.log; \
	    echo "loop selftest $$slip: FAIL, tests/loop/$${slip}_slip.patch does not apply"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  if $(MAKE) --no-print-directory loop-check LOOP_RTL=$$dir/rtl LOOP_DIR=$$dir > $$dir/check.log 2>&1; then \
	    echo "loop selftest $$slip: FAIL, the check passed with one cycle added"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  grep -e '^loop ' -e '^LOOP ' $$dir/run.log 2>/dev/null | sed "s/^/  $$slip slip: /"; \
	  others=$$(echo $(LOOP_SLIPS) | tr ' ' '\n' | grep -v -x $$slip); \
	  ok=1; \
	  grep -q "^loop $$slip: .* FAIL$$" $$dir/run.log 2>/dev/null || ok=0; \
	  grep -q '^LOOP FAIL$$' $$dir/run.log 2>/dev/null || ok=0; \
	  for other in $$others; do grep -q "^loop $$other: .* PASS$$" $$dir/run.log 2>/dev/null || ok=0; done; \
	  if [ $$ok -eq 1 ]; then \
	    echo "loop selftest $$slip: PASS, the check fails on the $$slip loop alone"; \
	  else \
	    tail -n 5 $$dir/check.log; \
	    echo "loop selftest $$slip: FAIL, the check did not fail on the $$slip loop alone"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "loop selftest: FAIL, $$failed of $(words $(LOOP_SLIPS)) patches not shown"; exit 1; fi; \
	echo "loop selftest: PASS, $(words $(LOOP_SLIPS)) of $(words $(LOOP_SLIPS)) patches caught"
