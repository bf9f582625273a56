# scan shift of every chain in Poppy, on the stitched netlists

SCAN_DIR = $(BUILD)/scan
SCAN_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_SEED ?= 1
SCAN_RUN ?= run
SCAN_SIM = poppy sim -nospecify --error-exit 0 --timescale 1ns/1ps --threads $(THREADS) --seed $(SCAN_SEED)

# $(call scan_shift,FOLDER,SCRIPT OPTIONS) writes the testbench, runs it and judges its output
define scan_shift
	@python3 scripts/scan_shift.py prepare --out $(1) --cells $(SCAN_CELLS) $(2)
	@$(SCAN_SIM) -f $(1)/files.f --top scan_tb > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.status
	@python3 scripts/scan_shift.py check --out $(1)
endef

# partition netlist from its last stage, so that the chains shift through the delivered layout
SCAN_PART_DB = $(PART_LAST).odb
SCAN_PART_WRITTEN = $(SCAN_DIR)/part/xbar_part.v
SCAN_PART_NETLIST ?= $(SCAN_PART_WRITTEN)

$(SCAN_PART_WRITTEN): $(SCAN_PART_DB) flow/common/netlist.tcl
	@mkdir -p $(dir $@)
	FLOW_SETTINGS=flow/part/settings.tcl BUILD_DIR=$(SCAN_DIR)/part THREADS=$(THREADS) \
	  SLOW_LIBS="$(PART_SS_LIBS)" FAST_LIBS="$(PART_FF_LIBS)" LAYOUT_DONT_USE="$(PART_LAYOUT_DONT_USE)" \
	  STAGE_IN=$< NETLIST_OUT=$@ NETLIST_NO_SCAN_OUT=$(SCAN_DIR)/part/no_scan_out.v \
	  $(LAYOUT) $(call LAYOUT_LOG,$(SCAN_DIR)/part/netlist.log) flow/common/netlist.tcl > /dev/null \
	  || (tail -20 $(SCAN_DIR)/part/netlist.log; exit 1)

SCAN_PART_OPTIONS = --top xbar_part --netlist $(SCAN_PART_NETLIST) models/fakeregfile_64x64.v \
  --chains $(BUILD)/part/reports/scan_chains.txt --clock clk

.PHONY: scan-shift-part
scan-shift-part: $(SCAN_PART_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/part/$(SCAN_RUN),$(SCAN_PART_OPTIONS) $(SCAN_OPTIONS))

# top: its own netlist with the partition netlist under it
SCAN_PLANE_NETLIST ?= $(BUILD)/plane/final/xbar_plane.v
SCAN_PLANE_TOP ?= xbar_plane
SCAN_PLANE_CHAINS ?= $(BUILD)/plane/reports/scan_chains.txt
SCAN_PLANE_OPTIONS = --top $(SCAN_PLANE_TOP) \
  --netlist $(SCAN_PLANE_NETLIST) $(SCAN_PART_NETLIST) models/fakeregfile_64x64.v models/fakeram7_256x32.v \
  --chains $(SCAN_PLANE_CHAINS) --segment $(BUILD)/part/reports/scan_chains.txt=u_part0,u_part1,u_part2,u_part3 \
  --clock clk --clock reg_clk

.PHONY: scan-shift-plane
scan-shift-plane: $(SCAN_PLANE_NETLIST) $(SCAN_PART_NETLIST)
	$(call scan_shift,$(SCAN_DIR)/plane/$(SCAN_RUN),$(SCAN_PLANE_OPTIONS) $(SCAN_OPTIONS))
