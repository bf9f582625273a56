# RTL in generic gates, as synthesis reads it and before its gate optimisation. The equivalence
# tool reads word-level logic only on the reference side, so this is the other side of an RTL proof.
# $(call rtl_gates,TOP,LIBS,FILE ENDING IN .gates.v,SOURCES,BLACK BOXES)
rtl_gates = gatesyn -e 'set_thread_count $(THREADS)' 'read_liberty $(strip $(2))' \
  'read_rtl -top $(1) $(foreach box,$(5),-blackbox $(box)) $(strip $(4))' 'link_design $(1)' \
  'set_register_policy keep' 'synthesize -dump blast=$(3) -stop_after blast'

# $(call equiv_rtl_job,FOLDER,TOP,CLOCKS,LIBS) writes FOLDER/job.yaml, which proves
# FOLDER/in/candidate.gates.v against the word-level FOLDER/in/reference.v, register by register
define equiv_rtl_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/candidate.gates.v', 'in/candidate.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: $(call quoted_list,$(4))" \
	  "registers: paired" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "golden_x: free" \
	  "clock: $(call quoted_list,$(3))" \
	  $(if $(word 2,$(3)),"control_rule: off") \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef

# $(call equiv_summary,FOLDER) prints the verdict and the size of the proof from FOLDER/report.json
equiv_summary = python3 -c 'import json, sys; \
  report = json.load(open(sys.argv[1])); golden = report["designs"][0]; \
  print("%s: %s, %d points compared, %d register and clock gate outputs, %d output bits, %.1f s" % ( \
    sys.argv[2], report["verdict"], report["comparison"]["compare_points_compared"], \
    golden["free_variables"]["sequential_outputs"], golden["compare_points"]["top_outputs"], \
    report["resources"]["wall_s"]))' $(1)/report.json $(1)
