# every tool run takes four threads
override THREADS := 4

# a stage that fails leaves no output behind for the next run to take
.DELETE_ON_ERROR:

PART = xbar_part
PART_DIR = $(BUILD)/part
PART_LOGS = $(PART_DIR)/logs

ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM

# cells: RVT first, so that it gives the flops, then LVT
asap7_libs = $(foreach vt,$(2),\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_$(if $(filter RVT_FF,$(vt)_$(1)),250407,211120).lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
PART_VT = RVT LVT
PART_MACRO_LIBS = $(ASAP7_LIB)/fakeregfile_64x64.lib
PART_SS_LIBS = $(call asap7_libs,SS,$(PART_VT)) $(PART_MACRO_LIBS)
PART_FF_LIBS = $(call asap7_libs,FF,$(PART_VT)) $(PART_MACRO_LIBS)
PART_TT_LIBS = $(call asap7_libs,TT,$(PART_VT)) $(PART_MACRO_LIBS)

# DFFHQx4 has no scan twin, and scan flops come in only at the scan stage
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

PART_RTL = rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv rtl/xbar_plane.sv rtl/xbar_sram_256x32.sv,$(wildcard rtl/xbar_*.sv))
PART_SDC = constraints/xbar_part.sdc
PART_SHIFT_SDC = constraints/xbar_part_shift.sdc
PART_BUDGETS = constraints/xbar_part_budgets.sdc
PART_SLOTS = 8

# the library clock gate inside the clock-gate wrapper
PART_KEEP = *.u_icg

# synthesis
PART_SYNTH = $(PART_DIR)/1_synth
PART_SYNTH_INPUTS = $(PART_RTL) $(PART_SDC) $(PART_BUDGETS) tools/synth.tcl

$(PART_DIR)/1_synth.stamp: FORCE $(PART_BUDGETS)
	$(call content_stamp,$@,$(PART_SYNTH_INPUTS))

part_synth_env = SYNTH_TOP=$(PART) SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) \
  SYNTH_LIBS="$(PART_SS_LIBS)" SYNTH_DONT_USE="$(PART_DONT_USE)" \
  SYNTH_SDC_DIRS="/opt/signoff $(PART_DIR)" SYNTH_PARAMS="SLOTS=$(1)" SYNTH_KEEP_INSTANCES="$(PART_KEEP)" \
  THREADS=$(THREADS)

$(PART_SYNTH)/$(PART).v: $(PART_DIR)/1_synth.stamp
	@mkdir -p $(PART_LOGS)
	$(call part_synth_env,$(PART_SLOTS)) SYNTH_OUT=$(PART_SYNTH) $(SYNTH) $(call SYNTH_LOG,$(PART_LOGS)/1_synth.log)

.PHONY: part-synth
part-synth: $(PART_SYNTH)/$(PART).v

# cell counts at each size of the slot buffers
PART_SIZES = 6 7 8

.PHONY: part-sizing
part-sizing: $(foreach slots,$(PART_SIZES),$(PART_DIR)/sizing/slots$(slots)/$(PART).v)

$(PART_DIR)/sizing/slots%/$(PART).v: $(PART_DIR)/1_synth.stamp
	@mkdir -p $(PART_LOGS)
	$(call part_synth_env,$*) SYNTH_OUT=$(dir $@) $(SYNTH) $(call SYNTH_LOG,$(PART_LOGS)/sizing_slots$*.log)

# layout stages, each from the saved database of the one before
PART_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
PART_COMMON = flow/common/open.tcl flow/part/settings.tcl $(PART_SDC) $(PART_BUDGETS) $(PART_LAYOUT_HOOK)

# $(call part_layout,STAGE,SCRIPT,ENVIRONMENT)
part_layout = @mkdir -p $(PART_LOGS) && \
  FLOW_SETTINGS=flow/part/settings.tcl BUILD_DIR=$(PART_DIR) THREADS=$(THREADS) \
  SLOW_LIBS="$(PART_SS_LIBS)" FAST_LIBS="$(PART_FF_LIBS)" TYPICAL_LIBS="$(PART_TT_LIBS)" LAYOUT_DONT_USE="$(PART_LAYOUT_DONT_USE)" \
  LAYOUT_HOOK=$(if $(filter views%,$(1)),$(PART_VIEWS_HOOK),$(PART_LAYOUT_HOOK)) STAGE=$(1) $(3) $(LAYOUT) $(call LAYOUT_LOG,$(PART_LOGS)/$(1).log) $(2) > /dev/null \
  || (tail -20 $(PART_LOGS)/$(1).log; exit 1)

# floorplan
$(PART_DIR)/2_floorplan.stamp: FORCE $(PART_SYNTH)/$(PART).v
	$(call content_stamp,$@,$(PART_COMMON) flow/common/floorplan.tcl flow/part/floorplan.tcl $(PART_SYNTH)/$(PART).v)

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/2_floorplan.stamp
	$(call part_layout,2_floorplan,flow/common/floorplan.tcl,NETLIST=$(PART_SYNTH)/$(PART).v FLOORPLAN_TCL=flow/part/floorplan.tcl STAGE_OUT=$@)

.PHONY: part-floorplan
part-floorplan: $(PART_DIR)/2_floorplan.odb

# power grid
$(PART_DIR)/3_pdn.stamp: FORCE $(PART_DIR)/2_floorplan.odb
	$(call content_stamp,$@,$(PART_COMMON) flow/common/pdn.tcl flow/part/pdn.tcl $(PART_DIR)/2_floorplan.odb)

$(PART_DIR)/3_pdn.odb: $(PART_DIR)/3_pdn.stamp
	$(call part_layout,3_pdn,flow/common/pdn.tcl,STAGE_IN=$(PART_DIR)/2_floorplan.odb PDN_TCL=flow/part/pdn.tcl STAGE_OUT=$@)

.PHONY: part-pdn
part-pdn: $(PART_DIR)/3_pdn.odb

# scan: flops swapped, placed once, stitched by location
$(PART_DIR)/4_scan.stamp: FORCE $(PART_DIR)/3_pdn.odb
	$(call content_stamp,$@,$(PART_COMMON) flow/common/scan.tcl $(PART_DIR)/3_pdn.odb)

$(PART_DIR)/4_scan.odb: $(PART_DIR)/4_scan.stamp
	$(call part_layout,4_scan,flow/common/scan.tcl,STAGE_IN=$(PART_DIR)/3_pdn.odb STAGE_OUT=$@)

.PHONY: part-scan
part-scan: $(PART_DIR)/4_scan.odb

# placement: timing-driven global placement, then repair and legalisation
$(PART_DIR)/5_1_global.stamp: FORCE $(PART_DIR)/4_scan.odb
	$(call content_stamp,$@,$(PART_COMMON) flow/common/global_place.tcl $(PART_DIR)/4_scan.odb)

$(PART_DIR)/5_1_global.odb: $(PART_DIR)/5_1_global.stamp
	$(call part_layout,5_1_global,flow/common/global_place.tcl,STAGE_IN=$(PART_DIR)/4_scan.odb STAGE_OUT=$@)

$(PART_DIR)/5_place.stamp: FORCE $(PART_DIR)/5_1_global.odb
	$(call content_stamp,$@,$(PART_COMMON) flow/common/place.tcl flow/common/spares.tcl flow/common/spare_cells.tcl flow/part/spares.tcl \
	  flow/common/summary.tcl $(PART_DIR)/5_1_global.odb)

$(PART_DIR)/5_place.odb: $(PART_DIR)/5_place.stamp
	$(call part_layout,5_place,flow/common/place.tcl,STAGE_IN=$(PART_DIR)/5_1_global.odb STAGE_OUT=$@)

.PHONY: part-place
part-place: $(PART_DIR)/5_place.odb

# clock tree, then repair against the budgets that follow it
PART_TREE = CLOCK_TREE_BUILT=1

$(PART_DIR)/6_cts.stamp: FORCE $(PART_DIR)/5_place.odb
	$(call content_stamp,$@,$(PART_COMMON) flow/common/cts.tcl flow/common/summary.tcl $(PART_DIR)/5_place.odb)

$(PART_DIR)/6_cts.odb: $(PART_DIR)/6_cts.stamp
	$(call part_layout,6_cts,flow/common/cts.tcl,STAGE_IN=$(PART_DIR)/5_place.odb STAGE_OUT=$@ \
	  CTS_SKEW_OPTION="$(LAYOUT_CTS_SKEW_OPTION)")

.PHONY: part-cts
part-cts: $(PART_DIR)/6_cts.odb

# routing: global route, repair, antennas, detailed route and fill, then the layout, netlist and
# parasitics of the stage
PART_FINAL = $(PART_DIR)/final
PART_FINISH = flow/common/finish.tcl flow/common/summary.tcl

$(PART_DIR)/7_route.stamp: FORCE $(PART_DIR)/6_cts.odb
	$(call content_stamp,$@,$(PART_COMMON) flow/common/route.tcl $(PART_FINISH) $(PART_DIR)/6_cts.odb)

$(PART_DIR)/7_route.odb $(PART_DIR)/7_route.def $(PART_DIR)/7_route.v $(PART_DIR)/7_route.spef &: $(PART_DIR)/7_route.stamp
	$(call part_layout,7_route,flow/common/route.tcl,STAGE_IN=$(PART_DIR)/6_cts.odb STAGE_OUT=$(PART_DIR)/7_route.odb $(PART_TREE))

.PHONY: part-route
part-route: $(PART_DIR)/7_route.odb

# ECO on the routed layout, used only where sign-off leaves misses: buffers from a change list
# (one line a buffer: cell and load pins), then repair, incremental global and detailed route.
# make PART_ECO=1 takes its layout as the final one.
PART_ECO ?= 0
PART_ECO_BUFFERS = flow/part/eco_buffers.txt
PART_ECO_SPEF = $(firstword $(wildcard build/signoff/xbar_part/parasitics/SS.spef) $(PART_DIR)/7_route.spef)

$(PART_DIR)/8_eco.stamp: FORCE $(PART_DIR)/7_route.odb
	$(call content_stamp,$@,$(PART_COMMON) flow/common/eco.tcl $(PART_FINISH) $(wildcard $(PART_ECO_BUFFERS)) $(PART_DIR)/7_route.odb)

$(PART_DIR)/8_eco.odb $(PART_DIR)/8_eco.def $(PART_DIR)/8_eco.v $(PART_DIR)/8_eco.spef &: $(PART_DIR)/8_eco.stamp
	$(call part_layout,8_eco,flow/common/eco.tcl,STAGE_IN=$(PART_DIR)/7_route.odb STAGE_OUT=$(PART_DIR)/8_eco.odb \
	  SPEF=$(PART_ECO_SPEF) ECO_BUFFERS=$(PART_ECO_BUFFERS) $(PART_TREE))

.PHONY: part-eco
part-eco: $(PART_DIR)/8_eco.odb

# the final layout, netlist and parasitics are the last stage's
PART_LAST = $(PART_DIR)/$(if $(filter 1,$(PART_ECO)),8_eco,7_route)

$(PART_FINAL)/$(PART).def $(PART_FINAL)/$(PART).v $(PART_FINAL)/$(PART).spef &: $(PART_LAST).odb
	@mkdir -p $(PART_FINAL)
	cp $(PART_LAST).def $(PART_FINAL)/$(PART).def
	cp $(PART_LAST).v $(PART_FINAL)/$(PART).v
	cp $(PART_LAST).spef $(PART_FINAL)/$(PART).spef

.PHONY: part-final
part-final: $(PART_FINAL)/$(PART).def

# stream: the routed DEF with the cells' drawn layouts; the SRAMs have none and stay empty boxes
PART_TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef
PART_CELL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
PART_MACRO_LEFS = $(ASAP7)/lef/fakeregfile_64x64.lef
PART_CELL_GDS = $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds

$(PART_FINAL)/$(PART).gds: $(PART_FINAL)/$(PART).def flow/common/gds.py
	python3 flow/common/gds.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(PART_TECH_LEF) $(PART_CELL_LEFS) $(PART_MACRO_LEFS) --gds $(PART_CELL_GDS) \
	  --empty 'fakeregfile_*' --out $@ > $(PART_LOGS)/gds.log 2>&1 || (tail -5 $(PART_LOGS)/gds.log; exit 1)

.PHONY: part-gds
part-gds: $(PART_FINAL)/$(PART).gds

# checks of the flow through global placement
$(PART_DIR)/ci.pass: $(PART_DIR)/5_1_global.odb flow/common/checks.tcl $(PART_COMMON) $(PART_SHIFT_SDC)
	@rm -f $@
	$(call part_layout,ci_checks_func,flow/common/checks.tcl,STAGE_IN=$< CHECKS=layout)
	$(call part_layout,ci_checks_shift,flow/common/checks.tcl,STAGE_IN=$< CHECKS=constraints SDC=$(PART_SHIFT_SDC))
	@touch $@

.PHONY: part-ci
part-ci: $(PART_DIR)/ci.pass part-equiv

# equivalence of that netlist with the RTL, with the scan enable low and the scan outputs left out
PART_EQUIV = $(PART_DIR)/equivalence

$(PART_DIR)/5_1_global.v $(PART_EQUIV)/in/netlist.v &: $(PART_DIR)/5_1_global.odb flow/common/netlist.tcl
	@mkdir -p $(PART_EQUIV)/in
	$(call part_layout,5_1_netlist,flow/common/netlist.tcl,STAGE_IN=$< \
	  NETLIST_OUT=$(PART_DIR)/5_1_global.v NETLIST_NO_SCAN_OUT=$(PART_EQUIV)/in/netlist.v)

$(PART_EQUIV)/in/ref.v: $(PART_DIR)/1_synth.stamp
	@mkdir -p $(dir $@)
	$(call synth_ref,$(PART),$(PART_SS_LIBS),scan_out,$@,$(PART_RTL)) > $(PART_LOGS)/equivalence_ref.log 2>&1

$(PART_EQUIV)/pass: $(PART_EQUIV)/in/ref.v $(PART_EQUIV)/in/netlist.v $(PART_SYNTH)/$(PART).v
	@rm -f $@
	rm -rf $(PART_EQUIV)/in/stages
	cp -r $(PART_SYNTH)/stages $(PART_EQUIV)/in/stages
	$(call equiv_job,$(PART_EQUIV),$(PART),clk,scan_en: 0,$(PART_SS_LIBS))
	$(call EQUIV_RUN,$(PART_EQUIV)) > $(abspath $(PART_LOGS))/equivalence.log 2>&1
	@touch $@

.PHONY: part-equiv
part-equiv: $(PART_EQUIV)/pass

# views for the top from the routed layout: abstract and one timing view a corner, each corner in a
# session of its own, timed on the extracted wires from constraints without the port drivers
PART_VIEWS = $(PART_DIR)/views
PART_VIEW_CORNERS = slow fast typical
PART_VIEW_INPUTS = $(PART_FINAL)/$(PART).def $(PART_VIEWS)/$(PART).sdc flow/common/views.tcl $(PART_VIEWS_HOOK)
part_view_env = STAGE_IN=$(PART_LAST).odb SPEF=$(PART_FINAL)/$(PART).spef SDC=$(PART_VIEWS)/$(PART).sdc $(PART_TREE)

$(PART_VIEWS)/$(PART).sdc: $(PART_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(PART_VIEWS)/$(PART)_slow.lib $(PART_VIEWS)/$(PART).lef &: $(PART_VIEW_INPUTS)
	$(call part_layout,views_slow,flow/common/views.tcl,$(part_view_env) CORNERS=slow)

$(PART_VIEWS)/$(PART)_fast.lib: $(PART_VIEW_INPUTS)
	$(call part_layout,views_fast,flow/common/views.tcl,$(part_view_env) CORNERS=fast)

$(PART_VIEWS)/$(PART)_typical.lib: $(PART_VIEW_INPUTS)
	$(call part_layout,views_typical,flow/common/views.tcl,$(part_view_env) CORNERS=typical)

.PHONY: part-views
part-views: $(PART_VIEWS)/$(PART).lef $(foreach corner,$(PART_VIEW_CORNERS),$(PART_VIEWS)/$(PART)_$(corner).lib)

# picture of the placed partition
$(PART_DIR)/place.png: $(PART_DIR)/5_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  CELL_LEFS="$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/fakeregfile_64x64.lef" \
	  DEF=$(PART_DIR)/5_place.def PICTURE=$@ openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PART_LOGS)/picture.log 2>&1

# picture of the routed partition
$(PART_FINAL)/route.png: $(PART_FINAL)/$(PART).def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PART_TECH_LEF) CELL_LEFS="$(PART_CELL_LEFS) $(PART_MACRO_LEFS)" \
	  DEF=$< PICTURE=$@ openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PART_LOGS)/route_picture.log 2>&1

.PHONY: part-picture
part-picture: $(PART_DIR)/place.png $(PART_FINAL)/route.png
