PLANE = xbar_plane
PLANE_DIR = $(BUILD)/plane
PLANE_LOGS = $(PLANE_DIR)/logs
PLANE_PART_VIEWS ?= $(BUILD)/part/views

# the partition is a black box here, so only its port list is read
PLANE_PART_ONLY = $(addprefix rtl/,xbar_inbound.sv xbar_crosspoint.sv xbar_desc_fifo.sv \
  xbar_column.sv xbar_rr_arbiter.sv xbar_sram_64x64.sv)
PLANE_RTL = rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv $(PLANE_PART_ONLY),$(wildcard rtl/xbar_*.sv))
PLANE_SDC = constraints/xbar_plane.sdc
PLANE_SHIFT_SDC = constraints/xbar_plane_shift.sdc

# same cells and bars as the partition
PLANE_PART_SLOW_LIB = $(PLANE_PART_VIEWS)/xbar_part_slow.lib
PLANE_PART_FAST_LIB = $(PLANE_PART_VIEWS)/xbar_part_fast.lib
PLANE_PART_LEF = $(PLANE_PART_VIEWS)/xbar_part.lef
PLANE_TABLE_LIB = $(ASAP7_LIB)/fakeram7_256x32.lib
PLANE_SS_LIBS = $(call asap7_libs,SS,$(PART_VT)) $(PLANE_TABLE_LIB) $(PLANE_PART_SLOW_LIB)
PLANE_FF_LIBS = $(call asap7_libs,FF,$(PART_VT)) $(PLANE_TABLE_LIB) $(PLANE_PART_FAST_LIB)
PLANE_DONT_USE = $(PART_DONT_USE)

plane_layout_env = BUILD_DIR=$(PLANE_DIR) THREADS=$(THREADS) PLANE_SDC=$(PLANE_SDC) \
  PLANE_PART_VIEWS=$(PLANE_PART_VIEWS) PLANE_SS_LIBS="$(PLANE_SS_LIBS)" PLANE_FF_LIBS="$(PLANE_FF_LIBS)" \
  PLANE_DONT_USE="$(PLANE_DONT_USE)"

# synthesis
PLANE_SYNTH = $(PLANE_DIR)/1_synth
PLANE_SYNTH_INPUTS = $(PLANE_RTL) $(PLANE_SDC) tools/synth.tcl $(PLANE_PART_SLOW_LIB)

$(PLANE_DIR)/1_synth.stamp: FORCE $(PLANE_PART_SLOW_LIB)
	$(call content_stamp,$@,$(PLANE_SYNTH_INPUTS))

$(PLANE_SYNTH)/$(PLANE).v: $(PLANE_DIR)/1_synth.stamp
	@mkdir -p $(PLANE_LOGS)
	SYNTH_TOP=$(PLANE) SYNTH_FILES="$(PLANE_RTL)" SYNTH_SDC=$(PLANE_SDC) SYNTH_BLACKBOXES=xbar_part \
	  SYNTH_LIBS="$(PLANE_SS_LIBS)" SYNTH_DONT_USE="$(PLANE_DONT_USE)" SYNTH_SDC_DIRS=/opt/signoff \
	  SYNTH_OUT=$(PLANE_SYNTH) THREADS=$(THREADS) $(SYNTH) $(call SYNTH_LOG,$(PLANE_LOGS)/1_synth.log)

.PHONY: plane-synth
plane-synth: $(PLANE_SYNTH)/$(PLANE).v

# floorplan: die, partitions, group tables, pins
PLANE_FLOORPLAN_INPUTS = flow/plane/settings.tcl flow/plane/floorplan.tcl $(PLANE_SYNTH)/$(PLANE).v \
  $(PLANE_PART_LEF) $(PLANE_SDC)

$(PLANE_DIR)/2_floorplan.stamp: FORCE $(PLANE_SYNTH)/$(PLANE).v $(PLANE_PART_LEF)
	$(call content_stamp,$@,$(PLANE_FLOORPLAN_INPUTS))

$(PLANE_DIR)/2_floorplan.odb: $(PLANE_DIR)/2_floorplan.stamp
	@mkdir -p $(PLANE_LOGS)
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/2_floorplan.log) flow/plane/floorplan.tcl

.PHONY: plane-floorplan
plane-floorplan: $(PLANE_DIR)/2_floorplan.odb

# power grid
PLANE_PDN_INPUTS = flow/plane/settings.tcl flow/plane/pdn.tcl $(PLANE_DIR)/2_floorplan.odb

$(PLANE_DIR)/3_pdn.stamp: FORCE $(PLANE_DIR)/2_floorplan.odb
	$(call content_stamp,$@,$(PLANE_PDN_INPUTS))

$(PLANE_DIR)/3_pdn.odb: $(PLANE_DIR)/3_pdn.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/3_pdn.log) flow/plane/pdn.tcl

.PHONY: plane-pdn
plane-pdn: $(PLANE_DIR)/3_pdn.odb

# placement
PLANE_PLACE_INPUTS = flow/plane/settings.tcl flow/plane/place.tcl $(PLANE_DIR)/3_pdn.odb $(PLANE_SDC) \
  $(PLANE_PART_FAST_LIB)

$(PLANE_DIR)/4_place.stamp: FORCE $(PLANE_DIR)/3_pdn.odb $(PLANE_PART_FAST_LIB)
	$(call content_stamp,$@,$(PLANE_PLACE_INPUTS))

$(PLANE_DIR)/4_place.odb: $(PLANE_DIR)/4_place.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/4_place.log) flow/plane/place.tcl

$(PLANE_DIR)/place.png: $(PLANE_DIR)/4_place.odb flow/plane/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PLANE_DIR) PLANE_PART_VIEWS=$(PLANE_PART_VIEWS) \
	  openroad -no_splash -exit flow/plane/picture.tcl > $(PLANE_LOGS)/picture.log 2>&1

.PHONY: plane-place
plane-place: $(PLANE_DIR)/4_place.odb $(PLANE_DIR)/place.png

# inbound wire delay measured in the placed top
PLANE_INBOUND = $(PLANE_DIR)/reports/inbound_slow.json $(PLANE_DIR)/reports/inbound_fast.json

$(PLANE_INBOUND) &: $(PLANE_DIR)/4_place.odb flow/plane/wire_delay.tcl
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/wire_delay.log) flow/plane/wire_delay.tcl

# partition budgets from the top floorplan and the measured wire
.PHONY: plane-budgets
plane-budgets: $(PLANE_DIR)/2_floorplan.odb $(PLANE_INBOUND)
	python3 scripts/budgets.py --def $(PLANE_DIR)/2_floorplan.def --lef $(PLANE_PART_LEF) \
	  --paths $(PLANE_INBOUND) --record $(PLANE_DIR)/budgets.json
