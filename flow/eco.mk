# Functional and metal-only ECOs on the routed top. The patches in eco/ are applied to a copy of
# the sources in the build folder, so rtl/, tb/, model/ and tests/ stay as released and make still
# rebuilds the released top from them. The testbench reads its cases beside its own tb/ folder, so
# the patched copy runs its own cases.
ECO = xbar_plane_eco
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/patched
ECO_LOGS = $(ECO_DIR)/logs
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests models
ECO_COPIED_FILES = $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc'))

# patched sources
$(ECO_DIR)/patched.stamp: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(ECO_COPIED_FILES))

$(ECO_SRC)/patched: $(ECO_DIR)/patched.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# the patched top synthesized with the released settings
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(PLANE_RTL))
ECO_SYNTH = $(ECO_DIR)/1_synth

$(ECO_DIR)/1_synth.stamp: FORCE $(ECO_SRC)/patched $(PLANE_PART_SLOW_LIB)
	$(call content_stamp,$@,$(ECO_RTL) $(PLANE_SDC) tools/synth.tcl $(PLANE_PART_SLOW_LIB))

$(ECO_SYNTH)/$(PLANE).v: $(ECO_DIR)/1_synth.stamp
	@mkdir -p $(ECO_LOGS)
	SYNTH_TOP=$(PLANE) SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(PLANE_SDC) SYNTH_BLACKBOXES=xbar_part \
	  SYNTH_LIBS="$(PLANE_SS_LIBS)" SYNTH_DONT_USE="$(PLANE_DONT_USE)" SYNTH_SDC_DIRS=/opt/signoff \
	  SYNTH_OUT=$(ECO_SYNTH) THREADS=$(THREADS) $(SYNTH) $(call SYNTH_LOG,$(ECO_LOGS)/1_synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(PLANE).v

# the registers whose next state the patch changes, listed by the equivalence tool
ECO_DIFF = $(ECO_DIR)/difference
ECO_DIFF_LIBS = $(call asap7_libs,SS,$(PART_VT)) $(PLANE_TABLE_LIB) $(PLANE_PART_SLOW_LIB)

$(ECO_DIFF)/report.json: $(PLANE_SYNTH)/$(PLANE).v $(ECO_SYNTH)/$(PLANE).v
	rm -rf $(ECO_DIFF)
	mkdir -p $(ECO_DIFF)/in $(ECO_LOGS)
	cp $(PLANE_SYNTH)/$(PLANE).v $(ECO_DIFF)/in/released.v
	cp $(ECO_SYNTH)/$(PLANE).v $(ECO_DIFF)/in/patched.v
	cp $(PLANE_PART_SLOW_LIB) $(ECO_DIFF)/in/
	$(call equiv_diff_job,$(ECO_DIFF),$(PLANE),clk reg_clk,$(filter-out $(PLANE_PART_SLOW_LIB),$(ECO_DIFF_LIBS)) in/$(notdir $(PLANE_PART_SLOW_LIB)))
	$(call EQUIV_DIFF_RUN,$(ECO_DIFF)) > $(abspath $(ECO_LOGS))/difference.log 2>&1

# The ECO is made in metal alone (release 1.4 onwards), on spare cells, or as a functional change
# that adds cells (release 1.2). Both leave the routed top of the ECO in $(ECO_DIR)/6_route.odb.
ECO_STAGE ?= metal

ifeq ($(ECO_STAGE),metal)

# the difference mapped onto the spare cells that the plan names
ECO_SPARE_PLAN = flow/plane/eco_spares.tcl
ECO_SPARE_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef

$(ECO_DIR)/spare_edits.tcl $(ECO_DIR)/spare_plan.json &: $(ECO_DIFF)/report.json $(PLANE_FINAL)/$(PLANE).def \
    $(ECO_SPARE_PLAN) scripts/eco_spares.py
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/eco_spares.py --plan $(ECO_SPARE_PLAN) --netlist $(PLANE_FINAL)/$(PLANE).v \
	  --def $(PLANE_FINAL)/$(PLANE).def --lef $(ECO_SPARE_LEFS) --lib $(call asap7_libs,SS,$(PART_VT)) \
	  --difference $(ECO_DIFF)/report.json --tcl $(ECO_DIR)/spare_edits.tcl --summary $(ECO_DIR)/spare_plan.json \
	  > $(ECO_DIR)/reports/spare_plan.txt || { cat $(ECO_DIR)/reports/spare_plan.txt; exit 1; }
	@cat $(ECO_DIR)/reports/spare_plan.txt

.PHONY: eco-spares
eco-spares: $(ECO_DIR)/spare_edits.tcl

# Cost of a register at other unmapped words, by the terms of the least AND of existing nets that
# decodes each. It takes about 10 s a word, so it stays out of the build.
ECO_RANK_WORDS = $(foreach word,8 9 A B C D E F,0x010$(word) 0x023$(word)) 0x0240 0x0280 0x0300 0x0400 0x0800 \
  0x1800 0x2000 0x4000 0x8000 0xFFFF

.PHONY: eco-address-ranking
eco-address-ranking: $(PLANE_FINAL)/$(PLANE).def
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/eco_spares.py --plan $(ECO_SPARE_PLAN) --netlist $(PLANE_FINAL)/$(PLANE).v \
	  --def $(PLANE_FINAL)/$(PLANE).def --lef $(ECO_SPARE_LEFS) --lib $(call asap7_libs,SS,$(PART_VT)) \
	  --rank $(ECO_RANK_WORDS) > $(ECO_DIR)/reports/address_ranking.txt
	@cat $(ECO_DIR)/reports/address_ranking.txt

# spare cells rewired and the touched nets routed again, on the routed top
ECO_INPUTS = flow/plane/settings.tcl flow/plane/eco_metal.tcl $(ECO_DIR)/spare_edits.tcl $(PLANE_LAST).odb $(PLANE_SDC) \
  $(PLANE_LAYOUT_HOOK)

$(ECO_DIR)/6_route.stamp: FORCE $(ECO_DIR)/spare_edits.tcl $(PLANE_LAST).odb
	$(call content_stamp,$@,$(ECO_INPUTS))

$(ECO_DIR)/6_route.odb: $(ECO_DIR)/6_route.stamp
	@mkdir -p $(ECO_LOGS)
	$(plane_layout_env) BUILD_DIR=$(ECO_DIR) ECO_START=$(PLANE_LAST).odb ECO_EDITS=$(ECO_DIR)/spare_edits.tcl \
	  $(LAYOUT) $(call LAYOUT_LOG,$(ECO_LOGS)/6_eco.log) flow/plane/eco_metal.tcl

else

# The patched cones as edits of the routed top. A patch that keeps released logic names, as
# PIN=NET pairs, the routed pins that move onto nets which the patched RTL keeps for them. Release
# 1.2 moved replica 0's read data and done flag in this way.
ECO_SUBSTITUTE ?=

$(ECO_DIR)/edits.tcl $(ECO_DIR)/edits.json &: $(ECO_DIFF)/report.json $(PLANE_FINAL)/$(PLANE).v scripts/eco_patch.py
	python3 scripts/eco_patch.py --patched $(ECO_SYNTH)/$(PLANE).v \
	  --routed $(PLANE_FINAL)/$(PLANE).v --points $(ECO_DIFF)/report.json --lib $(ECO_DIFF_LIBS) \
	  $(if $(ECO_SUBSTITUTE),--substitute $(ECO_SUBSTITUTE)) --tcl $(ECO_DIR)/edits.tcl --summary $(ECO_DIR)/edits.json

# the patch applied, placed, repaired and routed on the routed top
ECO_INPUTS = flow/plane/settings.tcl flow/plane/eco_settings.tcl flow/plane/eco.tcl $(ECO_DIR)/edits.tcl $(PLANE_LAST).odb $(PLANE_SDC) \
  $(PLANE_LAYOUT_HOOK)

$(ECO_DIR)/6_route.stamp: FORCE $(ECO_DIR)/edits.tcl $(PLANE_LAST).odb
	$(call content_stamp,$@,$(ECO_INPUTS))

$(ECO_DIR)/6_route.odb: $(ECO_DIR)/6_route.stamp
	@mkdir -p $(ECO_LOGS)
	$(plane_layout_env) BUILD_DIR=$(ECO_DIR) ECO_START=$(PLANE_LAST).odb ECO_EDITS=$(ECO_DIR)/edits.tcl \
	  $(LAYOUT) $(call LAYOUT_LOG,$(ECO_LOGS)/6_eco.log) flow/plane/eco.tcl

endif

.PHONY: eco-route
eco-route: $(ECO_DIR)/6_route.odb

# final layout, netlist and parasitics, GDS and picture, as for the released top
ECO_FINAL = $(ECO_DIR)/final

$(ECO_FINAL)/$(PLANE).def: $(ECO_DIR)/6_route.odb flow/plane/final.tcl
	$(plane_layout_env) BUILD_DIR=$(ECO_DIR) STAGE_IN=$(ECO_DIR)/6_route.odb $(LAYOUT) $(call LAYOUT_LOG,$(ECO_LOGS)/7_final.log) flow/plane/final.tcl

$(ECO_FINAL)/$(PLANE).gds: $(ECO_FINAL)/$(PLANE).def $(PLANE_PART_GDS) flow/plane/gds.py
	klayout -zz -r flow/plane/gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(PLANE) \
	  -rd tech_file=$(ASAP7)/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram7_256x32.lef $(PLANE_PART_ABSTRACT))" \
	  -rd gds_files="$(PLANE_CELL_GDS) $(PLANE_PART_GDS)" -rd allow_empty='fakeram7_256x32|fakeregfile_64x64' \
	  > $(ECO_LOGS)/7_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/7_gds.log; exit 1)

$(ECO_FINAL)/route.png: $(ECO_FINAL)/$(PLANE).def flow/plane/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_DIR) PLANE_PART_ABSTRACT=$(PLANE_PART_ABSTRACT) PICTURE_DEF=$< \
	  PICTURE=$@ PICTURE_ROUTING=1 openroad -no_splash -exit flow/plane/picture.tcl > $(ECO_LOGS)/route_picture.log 2>&1

# the ECO's corner of the strip, in um, with the nets and spare cells of its plan
ECO_PICTURE_AREA = 250 0 300 40
plan_names = python3 -c 'import json, sys; print(" ".join(item[sys.argv[2]] for item in json.load(open(sys.argv[1]))[sys.argv[3]]))'

$(ECO_FINAL)/eco_area.png: $(ECO_FINAL)/$(PLANE).def $(ECO_DIR)/spare_plan.json flow/plane/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ECO_SPARE_LEFS) $(ASAP7)/lef/fakeram7_256x32.lef $(PLANE_PART_ABSTRACT)" \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  PICTURE_NETS="$$($(plan_names) $(ECO_DIR)/spare_plan.json net nets)" \
	  PICTURE_CELLS="$$($(plan_names) $(ECO_DIR)/spare_plan.json cell cells)" \
	  openroad -no_splash -exit flow/plane/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/eco_picture.log; exit 1)

.PHONY: eco-final eco-gds
eco-final: $(ECO_FINAL)/$(PLANE).def $(ECO_FINAL)/route.png
eco-gds: $(ECO_FINAL)/$(PLANE).gds

# equivalence of the ECO's netlist with the patched RTL, in the functional mode
ECO_EQUIV = $(ECO_DIR)/equivalence
ECO_EQUIV_CONSTANTS = scan_en: 0$(foreach bit,0 1 2 3,$(comma) 'scan_in[$(bit)]': 0)

$(ECO_EQUIV)/in/netlist.v: $(ECO_DIR)/6_route.odb flow/plane/eco_netlist.tcl
	@mkdir -p $(dir $@)
	$(plane_layout_env) STAGE_IN=$< NETLIST_OUT=$@ $(LAYOUT) $(call LAYOUT_LOG,$(ECO_LOGS)/equivalence_netlist.log) \
	  flow/plane/eco_netlist.tcl > /dev/null

$(ECO_EQUIV)/in/ref.v: $(ECO_DIR)/1_synth.stamp
	@mkdir -p $(dir $@) $(ECO_LOGS)
	$(call synth_ref_boxed,$(PLANE),$(PLANE_SS_LIBS),scan_out,$@,$(ECO_RTL),xbar_part) > $(ECO_LOGS)/equivalence_ref.log 2>&1

$(ECO_EQUIV)/pass: $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/netlist.v $(ECO_SYNTH)/$(PLANE).v
	@rm -f $@
	rm -rf $(ECO_EQUIV)/in/stages
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV)/in/stages
	cp $(PLANE_PART_SLOW_LIB) $(ECO_EQUIV)/in/
	$(call equiv_job,$(ECO_EQUIV),$(PLANE),clk reg_clk,$(ECO_EQUIV_CONSTANTS),$(filter-out $(PLANE_PART_SLOW_LIB),$(PLANE_SS_LIBS)) in/$(notdir $(PLANE_PART_SLOW_LIB)))
	echo "control_rule: off" >> $(ECO_EQUIV)/job.yaml
	$(call EQUIV_RUN,$(ECO_EQUIV)) > $(abspath $(ECO_LOGS))/equivalence.log 2>&1 || (tail -20 $(abspath $(ECO_LOGS))/equivalence.log; exit 1)
	@touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV)/pass

# the project's own checks on the top after the ECO: flat timing of both levels, scan shift
# through every chain, and the floorplan, SLVT and IR targets, with the spare cells that the
# ECO's plan uses counted as in use. Every check runs and the target fails if any failed.
ECO_SIGNOFF_RUN = $(BUILD)/signoff/xbar_plane_eco
ECO_CHECKS = \
  "plane-flat PLANE_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN)" \
  "scan-shift-part" \
  "scan-shift-plane SCAN_PLANE_NETLIST=$(ECO_FINAL)/$(PLANE).v" \
  "check-floorplan-part PART_PLACE_DEF=$(PART_FINAL)/$(PART).def CHECK_CHAINS=1" \
  "check-floorplan-plane PLANE_PLACE_DEF=$(ECO_FINAL)/$(PLANE).def CHECK_CHAINS=1 PLANE_ECO_SPARES=$(ECO_SPARE_PLAN)" \
  "check-slvt PART_SLVT_INPUT=$(PART_FINAL)/$(PART).def PLANE_SLVT_INPUT=$(ECO_FINAL)/$(PLANE).def" \
  "check-ir PLANE_SIGNOFF_REPORT=$(ECO_SIGNOFF_RUN)/report.json"

.PHONY: eco-checks
eco-checks:
	+@$(call run_checks,eco-checks,$(ECO_CHECKS))

# views of the top after the ECO, each corner in a session of its own, as for the released top
ECO_VIEWS = $(ECO_DIR)/views
ECO_VIEW_INPUTS = $(ECO_FINAL)/$(PLANE).def $(PLANE_VIEWS)/$(PLANE).sdc flow/plane/views.tcl

# $(call eco_view,CORNER,LIBRARIES)
eco_view = @mkdir -p $(ECO_VIEWS)/logs && \
  $(plane_layout_env) BUILD_DIR=$(ECO_DIR) STAGE_IN=$(ECO_DIR)/6_route.odb SPEF=$(ECO_FINAL)/$(PLANE).spef \
  SDC=$(PLANE_VIEWS)/$(PLANE).sdc VIEW_CORNER=$(1) VIEW_LIBS="$(2)" \
  $(LAYOUT) $(call LAYOUT_LOG,$(ECO_VIEWS)/logs/views_$(1).log) flow/plane/views.tcl > /dev/null \
  || (tail -20 $(ECO_VIEWS)/logs/views_$(1).log; exit 1)

$(ECO_VIEWS)/$(PLANE)_slow.lib $(ECO_VIEWS)/$(PLANE).lef &: $(ECO_VIEW_INPUTS) $(PLANE_PART_SLOW_LIB)
	$(call eco_view,slow,$(PLANE_SS_LIBS))

$(ECO_VIEWS)/$(PLANE)_fast.lib: $(ECO_VIEW_INPUTS) $(PLANE_PART_FAST_LIB)
	$(call eco_view,fast,$(PLANE_FF_LIBS))

$(ECO_VIEWS)/$(PLANE)_typical.lib: $(ECO_VIEW_INPUTS) $(PLANE_PART_TYPICAL_LIB)
	$(call eco_view,typical,$(PLANE_TT_LIBS))

$(ECO_VIEWS)/abstract_check.txt: $(ECO_VIEWS)/$(PLANE).lef $(ECO_FINAL)/$(PLANE).def scripts/check_abstract.py
	openroad -python -exit scripts/check_abstract.py $(ASAP7)/lef/asap7_tech_1x_201209.lef $< $@.new \
	  $(ECO_FINAL)/$(PLANE).def > $(ECO_VIEWS)/logs/abstract_check.log 2>&1 \
	  || (tail -20 $(ECO_VIEWS)/logs/abstract_check.log; rm -f $@.new; exit 1)
	mv $@.new $@
	@cat $@

.PHONY: eco-views
eco-views: $(ECO_VIEWS)/abstract_check.txt $(foreach corner,$(PLANE_VIEW_CORNERS),$(ECO_VIEWS)/$(PLANE)_$(corner).lib)

# capacitance that the ECO added to chosen nets, from both sign-off extractions; the top before
# the ECO must have been signed off into PLANE_SIGNOFF_RUN and the top after it into
# ECO_SIGNOFF_RUN first. Release 1.2 traced net8412 clknet_3_3_0_clk clknet_3_0_0_clk.
ECO_TRACE_NETS ?=

.PHONY: eco-coupling
eco-coupling: $(PLANE_FINAL)/$(PLANE).def $(ECO_FINAL)/$(PLANE).def scripts/net_coupling.py
	@test -n "$(ECO_TRACE_NETS)" || { echo "eco-coupling: name the nets in ECO_TRACE_NETS"; exit 1; }
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/net_coupling.py --before-def $(PLANE_FINAL)/$(PLANE).def --after-def $(ECO_FINAL)/$(PLANE).def \
	  --before-spef $(PLANE_SIGNOFF_RUN)/parasitics/SS.spef --after-spef $(ECO_SIGNOFF_RUN)/parasitics/SS.spef \
	  $(ECO_TRACE_NETS) > $(ECO_DIR)/reports/coupling.txt
	@cat $(ECO_DIR)/reports/coupling.txt
