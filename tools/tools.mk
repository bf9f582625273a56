# synthesis: gatesyn on tools/synth.tcl, which takes its design from SYNTH_* in the environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_LOG = > $(1) 2>&1

# $(call synth_ref,TOP,LIBS,OUTPUTS LEFT OUT,FILE,SOURCES) writes the equivalence reference of the RTL
synth_ref = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(2),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) -o $(4) $(5)

# layout: laypnr takes OpenROAD's Tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -no_init -exit
LAYOUT_LOG = -log $(1)

# equivalence: eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# $(call equiv_job,FOLDER,TOP,CLOCKS,CONSTANTS,LIBS) writes FOLDER/job.yaml for the files in FOLDER/in
define equiv_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call quoted_list,$(5))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call quoted_list,$(3))" \
	  "constants: {$(4)}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef

EQUIV_RUN = cd $$(realpath $(1)) && eqcheck --config job.yaml

# the tree builder's own option that bounds its skew
LAYOUT_CTS_SKEW_OPTION = -max_skew

# repair settings of the top's layout stages, sourced behind its constraints
PLANE_LAYOUT_HOOK = tools/plane_repair.tcl

# repair settings of the partition's layout stages, sourced behind its constraints, and
# the views' own
PART_LAYOUT_HOOK = tools/part_repair.tcl
PART_VIEWS_HOOK = tools/part_views.tcl

# $(call equiv_diff_job,FOLDER,TOP,CLOCKS,LIBS) writes FOLDER/job.yaml, which lists the registers
# whose next state differs between FOLDER/in/released.v and FOLDER/in/patched.v
define equiv_diff_job
	@printf '%s\n' \
	  "input_paths: ['in/released.v', 'in/patched.v']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call quoted_list,$(4))" \
	  "registers: paired" \
	  "clock: $(call quoted_list,$(3))" \
	  "control_rule: off" \
	  "search: points" \
	  "max_reported_differences: 1000" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef

# A listing of differences ends with exit 2 (points left) where the netlists differ, and 0 where
# they are equal. The report is read by the patch script, which fails on undecided points.
EQUIV_DIFF_RUN = cd $$(realpath $(1)) && { eqcheck --config job.yaml; status=$$?; [ $$status -eq 0 ] || [ $$status -eq 2 ]; }

# $(call synth_ref_boxed,TOP,LIBS,OUTPUTS LEFT OUT,FILE,SOURCES,BLACK BOXES) as synth_ref, with black boxes
synth_ref_boxed = gatesyn ref --threads $(THREADS) --top $(1) $(foreach lib,$(2),--lib $(lib)) \
  $(foreach box,$(6),--blackbox $(box)) $(foreach port,$(3),--remove-port $(port)) -o $(4) $(5)
