# continuous integration: the specification's checks of the sources, the partition's flow
# through placement, equivalence, the early sign-off of both levels and the floorplan checks
SIGNOFF_CI = $(BUILD)/signoff-ci

$(PART_DIR)/2_floorplan.def: $(PART_DIR)/2_floorplan.odb flow/ci/def.tcl
	$(call part_layout,2_def,flow/ci/def.tcl,STAGE_IN=$< DEF_OUT=$@)


.PHONY: ci ci-sources ci-early ci-floorplan
ci: doc ci-sources part-ci ci-early ci-floorplan check-selftest

ci-sources: macro-views
	signoff run signoff/xbar_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/xbar_part -j $(THREADS)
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

# full sign-off of both levels from a clean checkout, then the project's own checks; every step
# runs, each with its wall time in the step list, and the target fails if any of them failed.
# SIGNOFF_FLAGS passes --release or --record to both sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_LIST = $(BUILD)/signoff-steps.txt
SIGNOFF_STEPS = \
  "$(MAKE) --no-print-directory macro-views part-final part-gds part-views" \
  "signoff run signoff/xbar_part.toml --out $(BUILD)/signoff/xbar_part -j $(THREADS) $(SIGNOFF_FLAGS)" \
  "$(MAKE) --no-print-directory plane-final plane-gds plane-power" \
  "signoff run signoff/xbar_plane.toml --out $(BUILD)/signoff/xbar_plane -j $(THREADS) $(SIGNOFF_FLAGS)" \
  "$(MAKE) --no-print-directory plane-flat" \
  "$(MAKE) --no-print-directory scan-shift-part scan-shift-plane" \
  "$(MAKE) --no-print-directory check-floorplan-part check-floorplan-plane CHECK_CHAINS=1" \
  "$(MAKE) --no-print-directory check-slvt check-ir"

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

# hand-off views of both levels in one folder
HANDOFF = $(BUILD)/handoff

.PHONY: handoff
handoff: part-final part-gds part-views plane-final plane-gds
	@mkdir -p $(HANDOFF)/xbar_part $(HANDOFF)/xbar_plane
	cp $(PART_FINAL)/xbar_part.gds $(PART_FINAL)/xbar_part.v $(PART_FINAL)/xbar_part.spef $(PART_FINAL)/xbar_part.def $(HANDOFF)/xbar_part/
	cp $(PART_VIEWS)/xbar_part.lef $(PART_VIEWS)/xbar_part_slow.lib $(PART_VIEWS)/xbar_part_typical.lib $(PART_VIEWS)/xbar_part_fast.lib $(HANDOFF)/xbar_part/
	cp constraints/xbar_part.sdc constraints/xbar_part_shift.sdc constraints/xbar_part_budgets.sdc $(HANDOFF)/xbar_part/
	cp $(PLANE_FINAL)/xbar_plane.gds $(PLANE_FINAL)/xbar_plane.v $(PLANE_FINAL)/xbar_plane.spef $(PLANE_FINAL)/xbar_plane.def $(HANDOFF)/xbar_plane/
	cp constraints/xbar_plane.sdc constraints/xbar_plane_shift.sdc $(HANDOFF)/xbar_plane/

# the small pictures of the routed levels that the documents show
.PHONY: pictures
pictures: $(PLANE_FINAL)/route.png $(PART_FINAL)/route.png
	@mkdir -p doc/images
	convert $(PLANE_FINAL)/route.png -resize 1000x doc/images/xbar_plane_route.png
	convert $(PART_FINAL)/route.png -resize 600x doc/images/xbar_part_route.png
