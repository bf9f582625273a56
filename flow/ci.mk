# continuous integration: the specification's checks of the sources, the partition's flow
# through placement, equivalence, the early sign-off of both levels and the floorplan checks
SIGNOFF_CI = $(BUILD)/signoff-ci

$(PART_DIR)/2_floorplan.def: $(PART_DIR)/2_floorplan.odb flow/ci/def.tcl
	$(call part_layout,2_def,flow/ci/def.tcl,STAGE_IN=$< DEF_OUT=$@)


.PHONY: ci ci-sources ci-early ci-floorplan
ci: doc ci-sources bench-fourstate bench-fourstate-selftest bench-latereset bench-kills damaged-check damaged-check-selftest bench-random-start loop-check loop-check-selftest check-period part-ci ci-early ci-floorplan check-selftest

# The two runs are independent and mostly mutant simulation, so they run side by side, each
# with its own output folder and its log printed whole when it ends.
CI_SOURCES_RUNS = ci-sources-part ci-sources-plane

ci-sources: macro-views
	+$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_SOURCES_RUNS)

.PHONY: $(CI_SOURCES_RUNS)
ci-sources-part:
	signoff run signoff/xbar_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/xbar_part -j $(THREADS)

ci-sources-plane:
	signoff run signoff/xbar_plane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/xbar_plane -j $(THREADS)

ci-early: macro-views part-views $(PART_DIR)/5_place.def $(PLANE_SYNTH)/$(PLANE).v
	signoff run signoff/xbar_part.toml --early $(PART_DIR)/5_place.def --out $(SIGNOFF_CI)/xbar_part.early -j $(THREADS)
	signoff run signoff/xbar_plane.toml --early $(PLANE_SYNTH)/$(PLANE).v --out $(SIGNOFF_CI)/xbar_plane.early -j $(THREADS)

ci-floorplan: $(PART_DIR)/2_floorplan.def $(PART_DIR)/5_place.def
	$(MAKE) --no-print-directory check-floorplan-part PART_PLACE_DEF=$(PART_DIR)/5_place.def

# the placement stage writes its DEF beside its database
$(PART_DIR)/5_place.def: $(PART_DIR)/5_place.odb
	@test -f $@

# macro views for sign-off, with the power that the specification gives each macro
MACRO_VIEWS = $(BUILD)/views

$(MACRO_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_power_view.py $< $@

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)/fakeregfile_64x64.lib $(MACRO_VIEWS)/fakeram7_256x32.lib

# Full sign-off from a clean checkout: the four-state resets run and the latereset run, which
# sign-off's bench leaves out since it takes twelve runs at most, both levels to GDS, the sign-off
# of each, then the project's own checks. The top's layout starts from release 2.2's netlist, so
# the netlist of the RTL, which the top's sign-off compares the layout with, is built on its own. Every step runs, each with its wall time in the step list,
# and the target fails if any of them failed. SIGNOFF_FLAGS passes --release or --record to both
# sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_LIST = $(BUILD)/signoff-steps.txt
SIGNOFF_STEPS = \
  "$(MAKE) --no-print-directory bench-fourstate bench-latereset" \
  "$(MAKE) --no-print-directory macro-views part-final part-gds part-views" \
  "signoff run signoff/xbar_part.toml --out $(BUILD)/signoff/xbar_part -j $(THREADS) $(SIGNOFF_FLAGS)" \
  "$(MAKE) --no-print-directory plane-synth plane-final plane-gds plane-power" \
  "signoff run signoff/xbar_plane.toml --out $(BUILD)/signoff/xbar_plane -j $(THREADS) $(SIGNOFF_FLAGS)" \
  "$(MAKE) --no-print-directory release-checks"

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD); : > $(SIGNOFF_LIST); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if sh -c "$$step"; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); echo "== failed: $$step"; fi; \
	  printf '%s\t%d s\t%s\n' "$$verdict" $$(($$(date +%s) - start)) "$$step" >> $(SIGNOFF_LIST); \
	done; \
	cat $(SIGNOFF_LIST); \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed steps failed"; exit 1; fi

# the project's own checks on the routed levels: flat timing of both with the group margins, scan
# shift through every chain, the floorplan, SLVT and IR targets, the setup margin of the top's table
# address paths, and the crosstalk bound and glitch check of each level and of the merged plane.
# Every check runs and the target fails if any failed.
RELEASE_CHECKS = \
  "plane-flat" \
  "group-margins" \
  "scan-shift-part" \
  "scan-shift-plane" \
  "check-floorplan-part PART_PLACE_DEF=$(PART_FINAL)/$(PART).def CHECK_CHAINS=1" \
  "check-floorplan-plane PLANE_PLACE_DEF=$(PLANE_FINAL)/$(PLANE).def CHECK_CHAINS=1 PLANE_ECO_SPARES=$(PLANE_ECO)/spares.tcl" \
  "check-slvt PART_SLVT_INPUT=$(PART_FINAL)/$(PART).def PLANE_SLVT_INPUT=$(PLANE_FINAL)/$(PLANE).def" \
  "check-ir" \
  "check-table-address" \
  "merged-extract" \
  "xtalk-part" \
  "xtalk-plane" \
  "xtalk-flat" \
  "glitch-part" \
  "glitch-plane" \
  "glitch-flat"

# $(call run_checks,TARGET,CHECKS)
run_checks = failed=0; \
	for check in $(2); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== failed: $$check"; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1): $$failed checks failed"; exit 1; fi

.PHONY: release-checks
release-checks:
	+@$(call run_checks,release-checks,$(RELEASE_CHECKS))

# hand-off views of both levels in one folder, a sub-folder a level
HANDOFF = $(BUILD)/handoff
HANDOFF_PART = $(HANDOFF)/$(PART)
HANDOFF_PLANE = $(HANDOFF)/$(PLANE)
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast

# layout, netlist, parasitics and stream of each level, and the top's database with its four copies
HANDOFF_PART_FINAL = $(foreach suffix,gds def v spef,$(HANDOFF_PART)/$(PART).$(suffix))
HANDOFF_PLANE_FINAL = $(foreach suffix,gds def v spef odb,$(HANDOFF_PLANE)/$(PLANE).$(suffix))

# the top as routed by its own flow
HANDOFF_TOP_DIR = $(PLANE_DIR)
HANDOFF_TOP_LAYOUT = $(PLANE_LAST)
HANDOFF_TOP_FINAL = $(PLANE_FINAL)
HANDOFF_TOP_VIEWS = $(PLANE_VIEWS)

$(HANDOFF_PART_FINAL) &: $(PART_FINAL)/$(PART).def $(PART_FINAL)/$(PART).gds
	@mkdir -p $(HANDOFF_PART)
	cp $(foreach suffix,gds def v spef,$(PART_FINAL)/$(PART).$(suffix)) $(HANDOFF_PART)/

$(HANDOFF_PLANE_FINAL) &: $(HANDOFF_TOP_FINAL)/$(PLANE).def $(HANDOFF_TOP_FINAL)/$(PLANE).gds
	@mkdir -p $(HANDOFF_PLANE)
	cp $(foreach suffix,gds def v spef,$(HANDOFF_TOP_FINAL)/$(PLANE).$(suffix)) $(HANDOFF_PLANE)/
	cp $(HANDOFF_TOP_LAYOUT).odb $(HANDOFF_PLANE)/$(PLANE).odb

# abstracts and timing views
HANDOFF_PART_VIEWS = $(addprefix $(HANDOFF_PART)/,$(PART).lef $(foreach corner,$(HANDOFF_CORNERS),$(PART)_$(corner).lib))
HANDOFF_PLANE_VIEWS = $(addprefix $(HANDOFF_PLANE)/,$(PLANE).lef $(foreach corner,$(HANDOFF_CORNERS),$(PLANE)_$(corner).lib))

$(HANDOFF_PART_VIEWS): $(HANDOFF_PART)/%: $(PART_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_PLANE_VIEWS): $(HANDOFF_PLANE)/%: $(HANDOFF_TOP_VIEWS)/% $(HANDOFF_TOP_VIEWS)/abstract_check.txt
	@mkdir -p $(dir $@)
	cp $< $@

# the partition's constraint set as committed, with its budgets and their record
HANDOFF_PART_SET = $(addprefix $(HANDOFF_PART)/,$(PART_SDC) $(PART_SHIFT_SDC) $(PART_BUDGETS))
HANDOFF_BUDGETS = $(HANDOFF_PART)/budgets.rst $(HANDOFF_PART)/xbar_part_budgets.toml

$(HANDOFF_PART_SET): $(HANDOFF_PART)/%: %
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_PART)/budgets.rst: runs/budgets.rst
$(HANDOFF_PART)/xbar_part_budgets.toml: signoff/xbar_part_budgets.toml
$(HANDOFF_BUDGETS):
	@mkdir -p $(dir $@)
	cp $< $@

# Each mode's constraints as read behind the tree, written out for a timer
# without the sign-off SDC procedures. The three corners are loaded together, so that
# every port budget counts from one reference pin at all of them.
part_handoff_env = HANDOFF_LEFS="$(PART_TECH_LEF) $(PART_CELL_LEFS) $(PART_MACRO_LEFS)" \
  SLOW_LIBS="$(PART_SS_LIBS)" FAST_LIBS="$(PART_FF_LIBS)" TYPICAL_LIBS="$(PART_TT_LIBS)" \
  STAGE_IN=$(PART_LAST).odb SPEF=$(PART_FINAL)/$(PART).spef
plane_handoff_env = HANDOFF_LEFS="$(PART_TECH_LEF) $(PART_CELL_LEFS) $(ASAP7)/lef/fakeram7_256x32.lef $(PLANE_PART_ABSTRACT)" \
  SLOW_LIBS="$(PLANE_SS_LIBS)" FAST_LIBS="$(PLANE_FF_LIBS)" TYPICAL_LIBS="$(PLANE_TT_LIBS)" \
  STAGE_IN=$(HANDOFF_TOP_LAYOUT).odb SPEF=$(HANDOFF_TOP_FINAL)/$(PLANE).spef
part_mode_sdc = $(if $(filter shift,$(1)),$(PART_SHIFT_SDC),$(PART_SDC))
plane_mode_sdc = $(if $(filter shift,$(1)),$(PLANE_SHIFT_SDC),$(PLANE_SDC))

# $(call handoff_sdc,ENVIRONMENT,SOURCE) and $(call handoff_sdc_check,SOURCE,TOP,NETLIST)
handoff_sdc = @mkdir -p $(dir $@) $(HANDOFF_LOGS) && \
  $(1) SDC=$(2) SDC_OUT=$@ THREADS=$(THREADS) $(LAYOUT) $(call LAYOUT_LOG,$(HANDOFF_LOGS)/$(notdir $(basename $@)).log) \
  flow/common/handoff_sdc.tcl > /dev/null || (tail -20 $(HANDOFF_LOGS)/$(notdir $(basename $@)).log; exit 1)
handoff_sdc_check = python3 scripts/check_handoff_sdc.py --sdc $@ --source $(1) --top $(2) --netlist $(3)

HANDOFF_SDC_INPUTS = flow/common/handoff_sdc.tcl scripts/check_handoff_sdc.py
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART)/$(PART)_$(mode).sdc): $(HANDOFF_PART)/$(PART)_%.sdc: $(PART_SDC) $(PART_SHIFT_SDC) \
    $(PART_BUDGETS) $(PART_FINAL)/$(PART).def $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(part_handoff_env),$(call part_mode_sdc,$*))
	$(call handoff_sdc_check,$(call part_mode_sdc,$*),$(PART),$(PART_FINAL)/$(PART).v)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PLANE)/$(PLANE)_$(mode).sdc): $(HANDOFF_PLANE)/$(PLANE)_%.sdc: $(PLANE_SDC) $(PLANE_SHIFT_SDC) \
    $(HANDOFF_TOP_FINAL)/$(PLANE).def $(PLANE_PART_SLOW_LIB) $(PLANE_PART_FAST_LIB) $(PLANE_PART_TYPICAL_LIB) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$(plane_handoff_env),$(call plane_mode_sdc,$*))
	$(call handoff_sdc_check,$(call plane_mode_sdc,$*),$(PLANE),$(HANDOFF_TOP_FINAL)/$(PLANE).v)

HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART)/$(PART)_$(mode).sdc $(HANDOFF_PLANE)/$(PLANE)_$(mode).sdc)

# the hand-off set timed on its own in the open timer, setup at SS and hold at FF
HANDOFF_TIMING_INPUTS = $(HANDOFF_PART_FINAL) $(HANDOFF_PLANE_FINAL) $(HANDOFF_PART_VIEWS) $(HANDOFF_SDCS) \
  $(MACRO_VIEWS)/fakeregfile_64x64.lib $(MACRO_VIEWS)/fakeram7_256x32.lib scripts/handoff_timing.tcl

$(HANDOFF)/timing.txt: $(HANDOFF_TIMING_INPUTS)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) PART_SIGNOFF_RUN=$(PART_SIGNOFF_RUN) PLANE_SIGNOFF_RUN=$(PLANE_SIGNOFF_RUN) \
	  PART_SLOW_LIBS="$(filter-out %/fakeregfile_64x64.lib,$(PART_SS_LIBS)) $(MACRO_VIEWS)/fakeregfile_64x64.lib" \
	  PART_FAST_LIBS="$(filter-out %/fakeregfile_64x64.lib,$(PART_FF_LIBS)) $(MACRO_VIEWS)/fakeregfile_64x64.lib" \
	  PLANE_SLOW_LIBS="$(call asap7_libs,SS,$(PART_VT)) $(MACRO_VIEWS)/fakeram7_256x32.lib $(HANDOFF_PART)/$(PART)_slow.lib" \
	  PLANE_FAST_LIBS="$(call asap7_libs,FF,$(PART_VT)) $(MACRO_VIEWS)/fakeram7_256x32.lib $(HANDOFF_PART)/$(PART)_fast.lib" \
	  sta -no_splash -exit scripts/handoff_timing.tcl

HANDOFF_FILES = $(HANDOFF_PART_FINAL) $(HANDOFF_PLANE_FINAL) $(HANDOFF_PART_VIEWS) $(HANDOFF_PLANE_VIEWS) \
  $(HANDOFF_PART_SET) $(HANDOFF_BUDGETS) $(HANDOFF_SDCS) $(HANDOFF)/timing.txt

# the list of files, written afresh on every call, since it names the commit
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF) > $@
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# the small pictures of the routed levels that the documents show
.PHONY: pictures
pictures: $(HANDOFF_TOP_FINAL)/route.png $(PART_FINAL)/route.png
	@mkdir -p doc/images
	convert $(HANDOFF_TOP_FINAL)/route.png -resize 1000x doc/images/xbar_plane_route.png
	convert $(PART_FINAL)/route.png -resize 600x doc/images/xbar_part_route.png
