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
PLANE_PART_ABSTRACT = $(PLANE_DIR)/part_views/xbar_part.lef
PLANE_PIN_LAYERS = M3 M5
PLANE_TABLE_LIB = $(ASAP7_LIB)/fakeram7_256x32.lib
PLANE_SS_LIBS = $(call asap7_libs,SS,$(PART_VT)) $(PLANE_TABLE_LIB) $(PLANE_PART_SLOW_LIB)
PLANE_FF_LIBS = $(call asap7_libs,FF,$(PART_VT)) $(PLANE_TABLE_LIB) $(PLANE_PART_FAST_LIB)
PLANE_DONT_USE = $(PART_DONT_USE)
PLANE_LAYOUT_DONT_USE = $(PART_LAYOUT_DONT_USE)

plane_layout_env = BUILD_DIR=$(PLANE_DIR) THREADS=$(THREADS) PLANE_SDC=$(PLANE_SDC) \
  PLANE_PART_VIEWS=$(PLANE_PART_VIEWS) PLANE_PART_ABSTRACT=$(PLANE_PART_ABSTRACT) \
  PLANE_SS_LIBS="$(PLANE_SS_LIBS)" PLANE_FF_LIBS="$(PLANE_FF_LIBS)" \
  PLANE_DONT_USE="$(PLANE_LAYOUT_DONT_USE)" LAYOUT_HOOK=$(PLANE_LAYOUT_HOOK)

# the partition abstract as the top routes against it
$(PLANE_PART_ABSTRACT): $(PLANE_PART_LEF) flow/plane/clip_abstract.py
	@mkdir -p $(dir $@)
	python3 flow/plane/clip_abstract.py $< $@ $(PLANE_PIN_LAYERS)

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

# The top's layout is release 2.2's: its stages up to the repair on the routed layout run on the
# netlist synthesized from release 2.2's RTL, taken from its commit, and the ECO stage below brings
# the credit check and the REVISION value of release 2.3 onto it in metal. The netlist above, of the
# RTL in rtl/, is the one that sign-off and the ECO's proof compare the layout with.
PLANE_BASE_RELEASE = b3c8981
PLANE_BASE = $(PLANE_DIR)/base
PLANE_BASE_RTL = $(patsubst rtl/%,$(PLANE_BASE)/rtl/%,$(PLANE_RTL))
PLANE_BASE_SYNTH = $(PLANE_BASE)/1_synth

$(PLANE_BASE)/extracted:
	rm -rf $(PLANE_BASE)/rtl
	mkdir -p $(PLANE_BASE)
	git archive -o $(PLANE_BASE)/rtl.tar $(PLANE_BASE_RELEASE) rtl
	tar -xf $(PLANE_BASE)/rtl.tar -C $(PLANE_BASE)
	touch $@

$(PLANE_BASE)/1_synth.stamp: FORCE $(PLANE_BASE)/extracted $(PLANE_PART_SLOW_LIB)
	$(call content_stamp,$@,$(PLANE_BASE_RTL) $(PLANE_SDC) tools/synth.tcl $(PLANE_PART_SLOW_LIB))

$(PLANE_BASE_SYNTH)/$(PLANE).v: $(PLANE_BASE)/1_synth.stamp
	@mkdir -p $(PLANE_LOGS)
	SYNTH_TOP=$(PLANE) SYNTH_FILES="$(PLANE_BASE_RTL)" SYNTH_SDC=$(PLANE_SDC) SYNTH_BLACKBOXES=xbar_part \
	  SYNTH_LIBS="$(PLANE_SS_LIBS)" SYNTH_DONT_USE="$(PLANE_DONT_USE)" SYNTH_SDC_DIRS=/opt/signoff \
	  SYNTH_OUT=$(PLANE_BASE_SYNTH) THREADS=$(THREADS) $(SYNTH) $(call SYNTH_LOG,$(PLANE_LOGS)/1_synth_base.log)

.PHONY: plane-base-synth
plane-base-synth: $(PLANE_BASE_SYNTH)/$(PLANE).v

# floorplan: die, partitions, group tables, pins
PLANE_FLOORPLAN_INPUTS = flow/plane/settings.tcl flow/plane/floorplan.tcl $(PLANE_BASE_SYNTH)/$(PLANE).v \
  $(PLANE_PART_ABSTRACT) $(PLANE_SDC) \
  $(PLANE_LAYOUT_HOOK)

$(PLANE_DIR)/2_floorplan.stamp: FORCE $(PLANE_BASE_SYNTH)/$(PLANE).v $(PLANE_PART_ABSTRACT)
	$(call content_stamp,$@,$(PLANE_FLOORPLAN_INPUTS))

$(PLANE_DIR)/2_floorplan.odb: $(PLANE_DIR)/2_floorplan.stamp
	@mkdir -p $(PLANE_LOGS)
	$(plane_layout_env) PLANE_NETLIST=$(PLANE_BASE_SYNTH)/$(PLANE).v \
	  $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/2_floorplan.log) flow/plane/floorplan.tcl

.PHONY: plane-floorplan
plane-floorplan: $(PLANE_DIR)/2_floorplan.odb

# power grid
PLANE_PDN_INPUTS = flow/plane/settings.tcl flow/plane/pdn.tcl $(PLANE_DIR)/2_floorplan.odb \
  $(PLANE_LAYOUT_HOOK)

$(PLANE_DIR)/3_pdn.stamp: FORCE $(PLANE_DIR)/2_floorplan.odb
	$(call content_stamp,$@,$(PLANE_PDN_INPUTS))

$(PLANE_DIR)/3_pdn.odb: $(PLANE_DIR)/3_pdn.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/3_pdn.log) flow/plane/pdn.tcl

.PHONY: plane-pdn
plane-pdn: $(PLANE_DIR)/3_pdn.odb

# scan: flops swapped, placed once, stitched by location and clock
PLANE_SCAN_INPUTS = flow/plane/settings.tcl flow/plane/scan.tcl $(PLANE_DIR)/3_pdn.odb $(PLANE_SDC) \
  $(PLANE_LAYOUT_HOOK)

$(PLANE_DIR)/3_1_scan.stamp: FORCE $(PLANE_DIR)/3_pdn.odb
	$(call content_stamp,$@,$(PLANE_SCAN_INPUTS))

$(PLANE_DIR)/3_1_scan.odb: $(PLANE_DIR)/3_1_scan.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/3_1_scan.log) flow/plane/scan.tcl

.PHONY: plane-scan
plane-scan: $(PLANE_DIR)/3_1_scan.odb

# placement
PLANE_PLACE_INPUTS = flow/plane/settings.tcl flow/plane/place.tcl flow/plane/spares.tcl flow/common/spares.tcl flow/common/spare_cells.tcl \
  $(PLANE_DIR)/3_1_scan.odb $(PLANE_SDC) \
  $(PLANE_PART_FAST_LIB) \
  $(PLANE_LAYOUT_HOOK)

$(PLANE_DIR)/4_place.stamp: FORCE $(PLANE_DIR)/3_1_scan.odb $(PLANE_PART_FAST_LIB)
	$(call content_stamp,$@,$(PLANE_PLACE_INPUTS))

$(PLANE_DIR)/4_place.odb: $(PLANE_DIR)/4_place.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/4_place.log) flow/plane/place.tcl

$(PLANE_DIR)/place.png: $(PLANE_DIR)/4_place.odb flow/plane/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PLANE_DIR) PLANE_PART_ABSTRACT=$(PLANE_PART_ABSTRACT) \
	  openroad -no_splash -exit flow/plane/picture.tcl > $(PLANE_LOGS)/picture.log 2>&1

.PHONY: plane-place
plane-place: $(PLANE_DIR)/4_place.odb $(PLANE_DIR)/place.png

# inbound wire delay measured in the placed top
PLANE_INBOUND = $(PLANE_DIR)/reports/inbound_slow.json $(PLANE_DIR)/reports/inbound_fast.json

$(PLANE_INBOUND) &: $(PLANE_DIR)/4_place.odb flow/plane/wire_delay.tcl
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/wire_delay.log) flow/plane/wire_delay.tcl

# partition budgets from the top floorplan and the measured wire
# These are the initial budgets: a run after plane-rebudget replaces the rebudget.
.PHONY: plane-budgets
plane-budgets: $(PLANE_DIR)/2_floorplan.odb $(PLANE_INBOUND)
	python3 scripts/budgets.py --def $(PLANE_DIR)/2_floorplan.def --lef $(PLANE_PART_LEF) \
	  --paths $(PLANE_INBOUND) --record $(PLANE_DIR)/budgets.json

# clock tree against the partitions' insertion delay, then repair against the budgets that follow it
PLANE_CTS_INPUTS = flow/plane/settings.tcl flow/plane/cts.tcl $(PLANE_DIR)/4_place.odb $(PLANE_SDC) \
  $(PLANE_PART_SLOW_LIB) $(PLANE_PART_FAST_LIB) \
  $(PLANE_LAYOUT_HOOK) flow/plane/part_budgets.tcl $(PART_BUDGETS)

$(PLANE_DIR)/5_cts.stamp: FORCE $(PLANE_DIR)/4_place.odb $(PLANE_PART_FAST_LIB)
	$(call content_stamp,$@,$(PLANE_CTS_INPUTS))

$(PLANE_DIR)/5_cts.odb: $(PLANE_DIR)/5_cts.stamp
	$(plane_layout_env) CTS_SKEW_OPTION="$(LAYOUT_CTS_SKEW_OPTION)" \
	  $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/5_cts.log) flow/plane/cts.tcl

.PHONY: plane-cts
plane-cts: $(PLANE_DIR)/5_cts.odb

# global routing with repair on the global routes, at both corners
PLANE_GLOBAL_INPUTS = flow/plane/settings.tcl flow/plane/global_route.tcl $(PLANE_DIR)/5_cts.odb $(PLANE_SDC) \
  $(PLANE_LAYOUT_HOOK) flow/plane/part_budgets.tcl $(PART_BUDGETS)

$(PLANE_DIR)/6_1_global.stamp: FORCE $(PLANE_DIR)/5_cts.odb
	$(call content_stamp,$@,$(PLANE_GLOBAL_INPUTS))

$(PLANE_DIR)/6_1_global.odb: $(PLANE_DIR)/6_1_global.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/6_1_global.log) flow/plane/global_route.tcl

.PHONY: plane-global
plane-global: $(PLANE_DIR)/6_1_global.odb

# nets against tracks across the strip, and the usage of each layer, for both global routes
PLANE_CUTS = $(PLANE_DIR)/reports/congestion
PLANE_CUT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/fakeram7_256x32.lef $(PLANE_PART_ABSTRACT) \
  $(foreach vt,R L,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call plane_cuts,NAME,DEF,GUIDE)
plane_cuts = @mkdir -p $(PLANE_CUTS) && python3 scripts/congestion_cuts.py --def $(2) --guide $(3) \
  --lef $(PLANE_CUT_LEFS) --csv $(PLANE_CUTS)/$(1).csv --picture $(PLANE_CUTS)/$(1).png --summary \
  > $(PLANE_CUTS)/$(1).txt || (cat $(PLANE_CUTS)/$(1).txt; exit 1)

.PHONY: plane-congestion
plane-congestion: $(PLANE_DIR)/6_1_global.odb scripts/congestion_cuts.py
	$(call plane_cuts,first,$(PLANE_DIR)/5_cts.def,$(PLANE_DIR)/reports/6_1_global_first.guide)
	$(call plane_cuts,repaired,$(PLANE_DIR)/6_1_global.def,$(PLANE_DIR)/reports/6_1_global.guide)
	@sed -n '/^strip: ingress/,/M6/p' $(PLANE_CUTS)/first.txt $(PLANE_CUTS)/repaired.txt

# detailed routing, with fill ahead of it
PLANE_ROUTE_INPUTS = flow/plane/settings.tcl flow/plane/route.tcl $(PLANE_DIR)/6_1_global.odb $(PLANE_SDC) \
  $(PLANE_LAYOUT_HOOK)

$(PLANE_DIR)/6_route.stamp: FORCE $(PLANE_DIR)/6_1_global.odb
	$(call content_stamp,$@,$(PLANE_ROUTE_INPUTS))

$(PLANE_DIR)/6_route.odb: $(PLANE_DIR)/6_route.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/6_route.log) flow/plane/route.tcl

.PHONY: plane-route
plane-route: $(PLANE_DIR)/6_route.odb

# repair on the extracted routed layout, then an incremental detailed route
PLANE_REPAIR_INPUTS = flow/plane/settings.tcl flow/plane/repair.tcl $(PLANE_DIR)/6_route.odb $(PLANE_SDC) \
  $(PLANE_LAYOUT_HOOK) flow/plane/part_budgets.tcl $(PART_BUDGETS)

$(PLANE_DIR)/6_2_repair.stamp: FORCE $(PLANE_DIR)/6_route.odb
	$(call content_stamp,$@,$(PLANE_REPAIR_INPUTS))

$(PLANE_DIR)/6_2_repair.odb: $(PLANE_DIR)/6_2_repair.stamp
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/6_2_repair.log) flow/plane/repair.tcl

.PHONY: plane-repair
plane-repair: $(PLANE_DIR)/6_2_repair.odb

# The credit check and the REVISION value of release 2.3 on spare cells of the routed top, in metal
# alone: scripts/eco_credit.py maps them from the plan onto the layout, and the stage rewires the
# spare cells and the credit checks' loads and routes the touched nets again. Sign-off holds the
# cells, their places and the clock tree to the repaired layout.
PLANE_ECO_PLAN = flow/plane/eco_credit.tcl
PLANE_ECO = $(PLANE_DIR)/eco
PLANE_ECO_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef

$(PLANE_ECO)/edits.tcl $(PLANE_ECO)/plan.json $(PLANE_ECO)/spares.tcl &: $(PLANE_DIR)/6_2_repair.odb $(PLANE_ECO_PLAN) scripts/eco_credit.py \
    scripts/eco_spares.py
	@mkdir -p $(PLANE_ECO)
	python3 scripts/eco_credit.py --plan $(PLANE_ECO_PLAN) --def $(PLANE_DIR)/6_2_repair.def --lef $(PLANE_ECO_LEFS) \
	  --lib $(call asap7_libs,SS,$(PART_VT)) --tcl $(PLANE_ECO)/edits.tcl --summary $(PLANE_ECO)/plan.json \
	  --spares $(PLANE_ECO)/spares.tcl > $(PLANE_ECO)/plan.txt || { cat $(PLANE_ECO)/plan.txt; exit 1; }
	@cat $(PLANE_ECO)/plan.txt

PLANE_ECO_INPUTS = flow/plane/settings.tcl flow/plane/eco_metal.tcl $(PLANE_ECO_PLAN) $(PLANE_ECO)/edits.tcl \
  $(PLANE_DIR)/6_2_repair.odb $(PLANE_SDC) $(PLANE_LAYOUT_HOOK)

$(PLANE_DIR)/6_3_eco.stamp: FORCE $(PLANE_ECO)/edits.tcl $(PLANE_DIR)/6_2_repair.odb
	$(call content_stamp,$@,$(PLANE_ECO_INPUTS))

$(PLANE_DIR)/6_3_eco.odb: $(PLANE_DIR)/6_3_eco.stamp
	$(plane_layout_env) ECO_START=$(PLANE_DIR)/6_2_repair.odb ECO_EDITS=$(PLANE_ECO)/edits.tcl ECO_PLAN=$(PLANE_ECO_PLAN) \
	  ECO_OUT=6_3_eco \
	  $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/6_3_eco.log) flow/plane/eco_metal.tcl

.PHONY: plane-eco
plane-eco: $(PLANE_DIR)/6_3_eco.odb

# the last layout stage, which the final views and the hand-off start from
PLANE_LAST = $(PLANE_DIR)/6_3_eco

# final layout, netlist and parasitics, and the GDS merged with the partition's
PLANE_FINAL = $(PLANE_DIR)/final
PLANE_PART_GDS ?= $(BUILD)/part/final/xbar_part.gds
PLANE_CELL_GDS = $(foreach vt,R L,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PLANE_FINAL)/$(PLANE).def: $(PLANE_LAST).odb flow/plane/final.tcl
	$(plane_layout_env) STAGE_IN=$(PLANE_LAST).odb $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/7_final.log) flow/plane/final.tcl

# the group tables have no layout in the platform
$(PLANE_FINAL)/$(PLANE).gds: $(PLANE_FINAL)/$(PLANE).def $(PLANE_PART_GDS) flow/plane/gds.py
	klayout -zz -r flow/plane/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(PLANE) \
	  -rd tech_file=$(ASAP7)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram7_256x32.lef $(PLANE_PART_ABSTRACT))" \
	  -rd gds_files="$(PLANE_CELL_GDS) $(PLANE_PART_GDS)" -rd allow_empty='fakeram7_256x32|fakeregfile_64x64' \
	  > $(PLANE_LOGS)/7_gds.log 2>&1 || (tail -20 $(PLANE_LOGS)/7_gds.log; exit 1)

$(PLANE_FINAL)/route.png: $(PLANE_FINAL)/$(PLANE).def flow/plane/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(PLANE_DIR) PLANE_PART_ABSTRACT=$(PLANE_PART_ABSTRACT) PICTURE_DEF=$< \
	  PICTURE=$@ PICTURE_ROUTING=1 openroad -no_splash -exit flow/plane/picture.tcl > $(PLANE_LOGS)/route_picture.log 2>&1

.PHONY: plane-final plane-gds
plane-final: $(PLANE_FINAL)/$(PLANE).def $(PLANE_FINAL)/route.png
plane-gds: $(PLANE_FINAL)/$(PLANE).gds

# bumps as the grid's power sources for sign-off
signoff/xbar_plane_power.toml: $(PLANE_DIR)/3_pdn.odb flow/plane/bumps.tcl flow/plane/settings.tcl
	$(plane_layout_env) $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_LOGS)/bumps.log) flow/plane/bumps.tcl

.PHONY: plane-power
plane-power: signoff/xbar_plane_power.toml

# flat timing of both levels from their sign-off runs, then the one rebudget from it
FLAT_DIR = $(BUILD)/flat
PLANE_SIGNOFF_RUN ?= $(BUILD)/signoff/xbar_plane
PART_SIGNOFF_RUN ?= $(BUILD)/signoff/xbar_part

.PHONY: plane-flat plane-rebudget
plane-flat:
	FLAT_TOP_RUN=$(PLANE_SIGNOFF_RUN) FLAT_PART_RUN=$(PART_SIGNOFF_RUN) FLAT_OUT=$(FLAT_DIR) \
	  sta -no_splash -exit scripts/flat_timing.tcl

# the partition's own setup and hold slack per group, at the budgets in force, from its sign-off
# run and with its libraries
$(FLAT_DIR)/part_slack.csv: $(PART_SIGNOFF_RUN)/report.json $(PART_BUDGETS) scripts/part_groups.tcl
	@mkdir -p $(dir $@)
	GROUP_PART_RUN=$(PART_SIGNOFF_RUN) GROUP_OUT=$@ \
	  sta -no_splash -exit scripts/part_groups.tcl > $(FLAT_DIR)/part_slack.log 2>&1 \
	  || (cat $(FLAT_DIR)/part_slack.log; exit 1)

plane-rebudget: $(FLAT_DIR)/flat_budgets.csv $(FLAT_DIR)/part_slack.csv
	python3 scripts/budgets.py --flat $< --part-slack $(FLAT_DIR)/part_slack.csv --record $(PLANE_DIR)/rebudget.json

# views for the chip from the routed top: abstract and one timing view a corner, each corner in a
# session of its own, timed on the extracted wires from constraints without the port drivers
PLANE_VIEWS = $(PLANE_DIR)/views
PLANE_VIEW_LOGS = $(PLANE_VIEWS)/logs
PLANE_VIEW_CORNERS = slow fast typical
PLANE_PART_TYPICAL_LIB = $(PLANE_PART_VIEWS)/xbar_part_typical.lib
PLANE_TT_LIBS = $(call asap7_libs,TT,$(PART_VT)) $(PLANE_TABLE_LIB) $(PLANE_PART_TYPICAL_LIB)
PLANE_VIEW_INPUTS = $(PLANE_FINAL)/$(PLANE).def $(PLANE_VIEWS)/$(PLANE).sdc flow/plane/views.tcl

$(PLANE_VIEWS)/$(PLANE).sdc: $(PLANE_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# $(call plane_view,CORNER,LIBRARIES)
plane_view = @mkdir -p $(PLANE_VIEW_LOGS) && \
  $(plane_layout_env) STAGE_IN=$(PLANE_LAST).odb SPEF=$(PLANE_FINAL)/$(PLANE).spef \
  SDC=$(PLANE_VIEWS)/$(PLANE).sdc VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
  $(LAYOUT) $(call LAYOUT_LOG,$(PLANE_VIEW_LOGS)/views_$(1).log) flow/plane/views.tcl > /dev/null \
  || (tail -20 $(PLANE_VIEW_LOGS)/views_$(1).log; exit 1)

$(PLANE_VIEWS)/$(PLANE)_slow.lib $(PLANE_VIEWS)/$(PLANE).lef &: $(PLANE_VIEW_INPUTS) $(PLANE_PART_SLOW_LIB)
	$(call plane_view,slow,$(PLANE_SS_LIBS))

$(PLANE_VIEWS)/$(PLANE)_fast.lib: $(PLANE_VIEW_INPUTS) $(PLANE_PART_FAST_LIB)
	$(call plane_view,fast,$(PLANE_FF_LIBS))

$(PLANE_VIEWS)/$(PLANE)_typical.lib: $(PLANE_VIEW_INPUTS) $(PLANE_PART_TYPICAL_LIB)
	$(call plane_view,typical,$(PLANE_TT_LIBS))

# the abstract read back after the technology, with its pins and obstructions by layer
$(PLANE_VIEWS)/abstract_check.txt: $(PLANE_VIEWS)/$(PLANE).lef $(PLANE_FINAL)/$(PLANE).def scripts/check_abstract.py
	openroad -python -exit scripts/check_abstract.py $(ASAP7)/lef/asap7_tech_1x_201209.lef $< $@.new \
	  $(PLANE_FINAL)/$(PLANE).def > $(PLANE_VIEW_LOGS)/abstract_check.log 2>&1 \
	  || (tail -20 $(PLANE_VIEW_LOGS)/abstract_check.log; rm -f $@.new; exit 1)
	mv $@.new $@
	@cat $@

.PHONY: plane-views
plane-views: $(PLANE_VIEWS)/abstract_check.txt $(foreach corner,$(PLANE_VIEW_CORNERS),$(PLANE_VIEWS)/$(PLANE)_$(corner).lib)

# the placement stage writes its DEF beside its database
$(PLANE_DIR)/4_place.def: $(PLANE_DIR)/4_place.odb
	@test -f $@
