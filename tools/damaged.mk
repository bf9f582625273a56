# a cell with a header damaged on the line, and a correct cell on the next edge, in Poppy
# ('Interface', sections 'Ingress credits' and 'Dropped cells')

DAMAGED_TOP := xbar_damaged_tb
DAMAGED_FILES := tests/damaged/xbar_damaged_pkg.sv tests/damaged/xbar_damaged_tb.sv
DAMAGED_VARIANTS := renamed flipped multicast long
DAMAGED_RTL ?= rtl
DAMAGED_DIR ?= $(BUILD)/damaged/check
DAMAGED_DESIGN = $(DAMAGED_RTL)/xbar_pkg.sv $(filter-out $(DAMAGED_RTL)/xbar_pkg.sv,$(sort $(wildcard $(DAMAGED_RTL)/*.sv))) \
  $(sort $(wildcard models/*.v))
DAMAGED_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DAMAGED_PERIOD_NS = $(BENCH_PERIOD_NS)
DAMAGED_BIN = $(DAMAGED_DIR)/obj/V$(DAMAGED_TOP)

$(DAMAGED_BIN): $(DAMAGED_RTL)/xbar_plane.sv $(DAMAGED_DESIGN) $(DAMAGED_FILES)
	@mkdir -p $(DAMAGED_DIR)
	@poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top-module $(DAMAGED_TOP) -Mdir $(DAMAGED_DIR)/obj $(DAMAGED_DESIGN) $(DAMAGED_CELLS) $(DAMAGED_FILES) \
	  > $(DAMAGED_DIR)/build.log 2>&1 || { tail -n 40 $(DAMAGED_DIR)/build.log; exit 1; }

# passes only with every variant's PASS line and DAMAGED PASS as the last line before the simulator's report
.PHONY: damaged-check
damaged-check: $(DAMAGED_BIN)
	@test -n "$(DAMAGED_PERIOD_NS)" || { echo "damaged check: FAIL, no clock period (BENCH_PERIOD_NS)"; exit 1; }
	@log=$(DAMAGED_DIR)/run.log; \
	$(DAMAGED_BIN) +period_ns=$(DAMAGED_PERIOD_NS) > $$log 2>&1; status=$$?; \
	grep -e '^damaged ' -e '^- damaged ' -e '^DAMAGED ' $$log; \
	missing=0; \
	for variant in $(DAMAGED_VARIANTS); do grep -q -x "damaged $$variant: PASS" $$log || missing=1; done; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ $$missing -eq 0 ] && [ "$$last" = "DAMAGED PASS" ] \
	  && ! grep -q -e 'DAMAGED FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	  echo "damaged check: PASS ($(DAMAGED_RTL))"; \
	else \
	  grep -m 5 -e '%Error' -e 'Assertion failed' $$log; \
	  echo "damaged check: FAIL ($(DAMAGED_RTL), last line: $$last)"; exit 1; \
	fi

# release 2.2's credit check, restored by tests/damaged/release22.patch, must fail every variant
DAMAGED_RELEASE22 = $(BUILD)/damaged/release22

.PHONY: damaged-check-selftest
damaged-check-selftest:
	@dir=$(DAMAGED_RELEASE22); \
	rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $$dir \
	    < tests/damaged/release22.patch > $$dir/patch.log 2>&1; then \
	  cat $$dir/patch.log; \
	  echo "damaged selftest: FAIL, tests/damaged/release22.patch does not apply"; exit 1; \
	fi; \
	if $(MAKE) --no-print-directory damaged-check DAMAGED_RTL=$$dir/rtl DAMAGED_DIR=$$dir > $$dir/check.log 2>&1; then \
	  echo "damaged selftest: FAIL, the check passed on release 2.2's credit check"; exit 1; \
	fi; \
	grep -e '^damaged ' -e '^DAMAGED ' $$dir/run.log 2>/dev/null | sed 's/^/  release 2.2: /'; \
	failed=0; missed=""; \
	for variant in $(DAMAGED_VARIANTS); do \
	  if grep -q "^damaged $$variant: FAIL " $$dir/run.log 2>/dev/null; then failed=$$((failed + 1)); \
	  else missed="$$missed $$variant"; fi; \
	done; \
	if [ -n "$$missed" ] || ! grep -q '^DAMAGED FAIL ' $$dir/run.log 2>/dev/null; then \
	  tail -n 5 $$dir/check.log; \
	  echo "damaged selftest: FAIL, release 2.2 not caught by variant(s)$${missed:- none, the bench did not finish}"; exit 1; \
	fi; \
	echo "damaged selftest: PASS, release 2.2 fails $$failed of $(words $(DAMAGED_VARIANTS)) variants ($(DAMAGED_VARIANTS))"
