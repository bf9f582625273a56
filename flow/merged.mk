# the merged layout of the plane: the routed top with each copy's routed partition in place,
# extracted whole, for the flat crosstalk bound and the flat glitch check
MERGED = $(BUILD)/merged
MERGED_LOGS = $(MERGED)/logs

# layouts of another build can be named here, such as a release's
MERGED_PLANE_FINAL ?= $(PLANE_FINAL)
MERGED_PART_FINAL ?= $(PART_FINAL)
MERGED_LAYOUTS = $(MERGED_PLANE_FINAL)/$(PLANE).def $(MERGED_PART_FINAL)/$(PART).def
MERGED_NETLISTS = $(MERGED_PART_FINAL)/$(PART).v $(MERGED_PLANE_FINAL)/$(PLANE).v
MERGED_MISSES = flow/known_misses.tsv
MERGED_INPUTS = $(MERGED_LAYOUTS) $(MERGED_NETLISTS) scripts/merge_layout.py flow/plane/merged_extract.tcl $(PLANE_SDC) \
  $(MERGED_MISSES)
MERGED_LEFS = $(PART_CELL_LEFS) $(PART_MACRO_LEFS) $(ASAP7)/lef/fakeram7_256x32.lef
MERGED_LIBS = $(filter-out $(PLANE_PART_SLOW_LIB),$(PLANE_SS_LIBS)) $(PART_MACRO_LIBS)

# the final stage writes the top's netlist beside its layout
$(PLANE_FINAL)/$(PLANE).v: $(PLANE_FINAL)/$(PLANE).def
	@test -f $@

$(MERGED)/inputs.stamp: FORCE $(MERGED_LAYOUTS) $(MERGED_NETLISTS)
	$(call content_stamp,$@,$(MERGED_INPUTS))

$(MERGED)/$(PLANE).def $(MERGED)/copies.tsv $(MERGED)/boundary.tsv &: $(MERGED)/inputs.stamp
	@mkdir -p $(MERGED_LOGS)
	python3 scripts/merge_layout.py --top $(MERGED_PLANE_FINAL)/$(PLANE).def --part $(MERGED_PART_FINAL)/$(PART).def \
	  --out $(MERGED)/$(PLANE).def --copies $(MERGED)/copies.tsv --boundary $(MERGED)/boundary.tsv \
	  > $(MERGED_LOGS)/merge.log 2>&1 || (tail -5 $(MERGED_LOGS)/merge.log; exit 1)

# OpenROAD extracts the merged layout. The router's own extraction puts every
# coupling between layers into ground capacitance, and so gave the top's wires
# over the copies almost no coupling to the copies' nets.
MERGED_EXTRACT = openroad -threads $(THREADS) -no_splash -no_init -exit -log

# Twice at release 2.1 the extraction ended after its last net with no message and no
# parasitics, and passed when run again on the same layout. It runs once more in that case
# only, and the first log is kept.
MERGED_EXTRACT_RUN = MERGED_DIR=$(MERGED) MERGED_MISSES=$(MERGED_MISSES) TECH_LEF=$(PART_TECH_LEF) CELL_LEFS="$(MERGED_LEFS)" \
	  $(MERGED_EXTRACT) $(MERGED_LOGS)/extract.log flow/plane/merged_extract.tcl > /dev/null

$(MERGED)/$(PLANE).spef $(MERGED)/report.txt &: $(MERGED)/$(PLANE).def
	rm -f $(MERGED)/$(PLANE).spef $(MERGED_LOGS)/extract.first.log
	$(MERGED_EXTRACT_RUN) || { test ! -s $(MERGED)/$(PLANE).spef \
	  && ! grep -q '^Error' $(MERGED_LOGS)/extract.log \
	  && mv $(MERGED_LOGS)/extract.log $(MERGED_LOGS)/extract.first.log \
	  && echo "merged extraction ended without parasitics or message; running it again" \
	  && $(MERGED_EXTRACT_RUN); } || (tail -20 $(MERGED_LOGS)/extract.log; exit 1)
	@grep -E '^known miss' $(MERGED_LOGS)/extract.log

# The two levels' routed netlists together, so that each copy's ports stay pins
# (u_part0/ib_valid) and the copy's names in the parasitics resolve through it.
$(MERGED)/$(PLANE).v: $(MERGED)/inputs.stamp
	@mkdir -p $(dir $@)
	cat $(MERGED_PART_FINAL)/$(PART).v $(MERGED_PLANE_FINAL)/$(PLANE).v > $@

# the timer reads both with the top's constraints, and every loaded net has parasitics
$(MERGED)/check.pass: $(MERGED)/$(PLANE).spef $(MERGED)/$(PLANE).v
	@rm -f $@
	MERGED_CHECK=1 MERGED_DIR=$(MERGED) MERGED_MISSES=$(MERGED_MISSES) MERGED_LIBS="$(MERGED_LIBS)" MERGED_SDC=$(PLANE_SDC) \
	  SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
	  sta -no_splash -exit flow/plane/merged_extract.tcl > $(MERGED_LOGS)/check.log 2>&1 \
	  || (grep -E '^(FAIL|merged)' $(MERGED_LOGS)/check.log || tail -20 $(MERGED_LOGS)/check.log; exit 1)
	@grep -E '^(known miss|unannotated|copy pins|merged)' $(MERGED_LOGS)/check.log
	@touch $@

.PHONY: merged-extract
merged-extract: $(MERGED)/check.pass
	@cat $(MERGED)/report.txt
