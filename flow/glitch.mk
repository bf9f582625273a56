GLITCH = $(BUILD)/glitch

# known misses of the check 'glitch' name one net each, LEVEL:NET such as part:_09848_
GLITCH_MISSES ?= flow/known_misses.tsv

# switching windows that the crosstalk bound writes per level, windows_MODE_CORNER.tsv
GLITCH_WINDOWS ?= $(BUILD)/xtalk
GLITCH_MODES = func shift
GLITCH_CORNERS = SS FF

# asynchronous clocks of both modes (specification, 'Clocking')
GLITCH_ASYNC = clk:reg_clk

# the sign-off runs whose netlists and parasitics are judged, a later layout's among them
GLITCH_PART_RUN ?= $(PART_SIGNOFF_RUN)
GLITCH_PLANE_RUN ?= $(PLANE_SIGNOFF_RUN)
GLITCH_MERGED ?= $(BUILD)/merged

# one extraction at nominal RC is timed with each corner's libraries for the aggressors' slews
GLITCH_PART_NOMINAL ?= $(GLITCH_PART_RUN)/parasitics/TT.spef
GLITCH_PLANE_NOMINAL ?= $(GLITCH_PLANE_RUN)/parasitics/TT.spef
GLITCH_ROLE_SS = slow
GLITCH_ROLE_FF = fast

# input ports are driven as sign-off drives them
GLITCH_PART_DRIVER = $(shell sed -n 's/^driver = "\(.*\)"$$/\1/p' signoff/xbar_part_budgets.toml | head -1)
GLITCH_PLANE_DRIVER = $(shell sed -n 's/^set_driving_cell -lib_cell \([^ ]*\) -pin \([^ ]*\) .*/\1\/\2/p' $(PLANE_SDC) | head -1)

.PHONY: glitch-part glitch-plane glitch-flat glitch-selftest

# Liberty files of each corner, as sign-off read them; the flat check leaves out the partition's view
$(GLITCH)/part/libs_%.txt: $(GLITCH_PART_RUN)/timing/func/%/sta.tcl scripts/glitch.py
	@mkdir -p $(dir $@)
	python3 scripts/glitch.py libs $* $(GLITCH_PART_RUN) > $@

$(GLITCH)/plane/libs_%.txt: $(GLITCH_PLANE_RUN)/timing/func/%/sta.tcl scripts/glitch.py
	@mkdir -p $(dir $@)
	python3 scripts/glitch.py libs $* $(GLITCH_PLANE_RUN) > $@

$(GLITCH)/flat/libs_%.txt: $(GLITCH_PLANE_RUN)/timing/func/%/sta.tcl $(GLITCH_PART_RUN)/timing/func/%/sta.tcl scripts/glitch.py
	@mkdir -p $(dir $@)
	python3 scripts/glitch.py libs $* $(GLITCH_PLANE_RUN) $(GLITCH_PART_RUN) --drop xbar_part > $@

# $(call net_slews,DIR,CORNER,TOP,NETLIST,SDC,SPEF) writes DIR/slews_CORNER.tsv
net_slews = @mkdir -p $(1) && SLEW_OUT=$(1)/slews_$(2).tsv SLEW_TOP=$(3) SLEW_NETLIST="$(4)" SLEW_SDC=$(5) SLEW_SPEF=$(6) \
  SLEW_LIBS="$$(cat $(1)/libs_$(2).txt)" SIGNOFF_MODE=func SIGNOFF_CORNER=$(2) SIGNOFF_ROLE=$(GLITCH_ROLE_$(2)) \
  sta -no_splash -exit scripts/net_slews.tcl > $(1)/slews_$(2).log 2>&1 \
  || (grep -E '^(FAIL|Error)' $(1)/slews_$(2).log || tail -20 $(1)/slews_$(2).log; exit 1)

# $(call net_classes,DIR,TOP,NETLIST,SDC,BLOCKS) writes DIR/net_classes.tsv with DIR's slews
net_classes = @mkdir -p $(1) && CLASS_OUT=$(1)/net_classes.tsv CLASS_TOP=$(2) CLASS_NETLIST=$(3) CLASS_SDC=$(4) CLASS_BLOCKS="$(5)" \
  CLASS_SLEWS="SS=$(1)/slews_SS.tsv FF=$(1)/slews_FF.tsv" \
  CLASS_LIBS="$$(cat $(1)/libs_SS.txt)" SIGNOFF_MODE=func SIGNOFF_CORNER=SS SIGNOFF_ROLE=slow \
  sta -no_splash -exit scripts/net_classes.tcl > $(1)/net_classes.log 2>&1 \
  || (grep -E '^(FAIL|Error)' $(1)/net_classes.log || tail -20 $(1)/net_classes.log; exit 1)

# $(call glitch_check,DIR,LEVEL,SS SPEF,FF SPEF,PORT DRIVER,DEF,MISSES,FUNC SDC,SHIFT SDC)
glitch_check = python3 scripts/glitch.py --level $(2) --table $(1)/net_classes.tsv \
  --corner SS:$(3):$(1)/libs_SS.txt --corner FF:$(4):$(1)/libs_FF.txt --port-driver '$(5)' \
  $(foreach mode,$(GLITCH_MODES),$(foreach corner,$(GLITCH_CORNERS),--windows $(mode)/$(corner)=$(GLITCH_WINDOWS)/$(2)/windows_$(mode)_$(corner).tsv)) \
  --constraints func=$(8) --constraints shift=$(9) $(foreach pair,$(GLITCH_ASYNC),--async $(pair)) \
  --misses $(7) $(if $(6),--def $(6)) --report $(1)/glitch.txt --nets $(1)/glitch_nets.tsv --entries $(1)/entries.tsv

# partition
$(GLITCH)/part/slews_%.tsv: $(GLITCH)/part/libs_%.txt $(GLITCH_PART_RUN)/layout/final.v $(GLITCH_PART_NOMINAL) $(PART_SDC) \
    $(PART_BUDGETS) scripts/net_slews.tcl
	$(call net_slews,$(GLITCH)/part,$*,$(PART),$(GLITCH_PART_RUN)/layout/final.v,$(PART_SDC),$(GLITCH_PART_NOMINAL))

$(GLITCH)/part/net_classes.tsv: $(GLITCH_PART_RUN)/layout/final.v $(PART_SDC) $(PART_BUDGETS) scripts/net_classes.tcl \
    $(GLITCH)/part/libs_SS.txt $(GLITCH)/part/slews_SS.tsv $(GLITCH)/part/slews_FF.tsv
	$(call net_classes,$(GLITCH)/part,$(PART),$<,$(PART_SDC))

glitch-part: $(GLITCH)/part/net_classes.tsv $(GLITCH)/part/libs_SS.txt $(GLITCH)/part/libs_FF.txt
	$(call glitch_check,$(GLITCH)/part,part,$(GLITCH_PART_RUN)/parasitics/SS.spef,$(GLITCH_PART_RUN)/parasitics/FF.spef,$(GLITCH_PART_DRIVER),$(GLITCH_PART_RUN)/layout/final.def,$(GLITCH_MISSES),$(PART_SDC),$(PART_SHIFT_SDC))

# top: a partition pin takes the class of what it drives inside, from the partition's table
$(GLITCH)/plane/slews_%.tsv: $(GLITCH)/plane/libs_%.txt $(GLITCH_PLANE_RUN)/layout/final.v $(GLITCH_PLANE_NOMINAL) $(PLANE_SDC) \
    scripts/net_slews.tcl
	$(call net_slews,$(GLITCH)/plane,$*,$(PLANE),$(GLITCH_PLANE_RUN)/layout/final.v,$(PLANE_SDC),$(GLITCH_PLANE_NOMINAL))

$(GLITCH)/plane/net_classes.tsv: $(GLITCH_PLANE_RUN)/layout/final.v $(PLANE_SDC) scripts/net_classes.tcl \
    $(GLITCH)/plane/libs_SS.txt $(GLITCH)/plane/slews_SS.tsv $(GLITCH)/plane/slews_FF.tsv $(GLITCH)/part/net_classes.tsv
	$(call net_classes,$(GLITCH)/plane,$(PLANE),$<,$(PLANE_SDC),$(PART)=$(GLITCH)/part/net_classes.tsv)

glitch-plane: $(GLITCH)/plane/net_classes.tsv $(GLITCH)/plane/libs_SS.txt $(GLITCH)/plane/libs_FF.txt
	$(call glitch_check,$(GLITCH)/plane,plane,$(GLITCH_PLANE_RUN)/parasitics/SS.spef,$(GLITCH_PLANE_RUN)/parasitics/FF.spef,$(GLITCH_PLANE_DRIVER),$(GLITCH_PLANE_RUN)/layout/final.def,$(GLITCH_MISSES),$(PLANE_SDC),$(PLANE_SHIFT_SDC))

# The merged layout is extracted once, without a coupling threshold, for both corners. Each
# boundary net is one net there and is judged at the bar of its final sinks. The extraction of
# another build can be named in GLITCH_MERGED, once its reading check has passed.
$(GLITCH)/flat/slews_%.tsv: $(GLITCH)/flat/libs_%.txt $(GLITCH_MERGED)/check.pass $(PLANE_SDC) scripts/net_slews.tcl
	$(call net_slews,$(GLITCH)/flat,$*,$(PLANE),$(GLITCH_MERGED)/$(PLANE).v,$(PLANE_SDC),$(GLITCH_MERGED)/$(PLANE).spef)

$(GLITCH)/flat/net_classes.tsv: $(GLITCH_MERGED)/check.pass $(PLANE_SDC) scripts/net_classes.tcl \
    $(GLITCH)/flat/libs_SS.txt $(GLITCH)/flat/slews_SS.tsv $(GLITCH)/flat/slews_FF.tsv
	$(call net_classes,$(GLITCH)/flat,$(PLANE),$(GLITCH_MERGED)/$(PLANE).v,$(PLANE_SDC))

glitch-flat: $(GLITCH)/flat/net_classes.tsv $(GLITCH)/flat/libs_SS.txt $(GLITCH)/flat/libs_FF.txt
	$(call glitch_check,$(GLITCH)/flat,flat,$(GLITCH_MERGED)/$(PLANE).spef,$(GLITCH_MERGED)/$(PLANE).spef,$(GLITCH_PLANE_DRIVER),$(GLITCH_MERGED)/$(PLANE).def,$(GLITCH_MISSES),$(PLANE_SDC),$(PLANE_SHIFT_SDC))

# self-test on a small hand-written block, with the kit's libraries and no layout
GLITCH_TEST = tests/glitch
GLITCH_SELF = $(GLITCH)/selftest
GLITCH_TEST_LIBS = $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_RVT_$(1)_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib

# $(call glitch_case,NAME,STATUS,LINES,COMMAND) passes when COMMAND exits with STATUS and prints
# each of LINES, separated by semicolons
glitch_case = @echo "case $(1)"; out=$$($(4) 2>&1); status=$$?; \
  printf '%s\n' "$$out" | grep -E '^(FAIL|glitch:|net classes:|net slews:|Error)' | sed 's/^/  /'; \
  if [ $$status -ne $(2) ]; then echo "SELFTEST FAIL $(1): exit status $$status, expected $(2)"; exit 1; fi; \
  lines='$(3)'; IFS=';'; for line in $$lines; do \
    if ! printf '%s\n' "$$out" | grep -qF -- "$$line"; then echo "SELFTEST FAIL $(1): no line with '$$line'"; exit 1; fi; \
  done

glitch_slews = SLEW_OUT=$(GLITCH_SELF)/$(1).tsv SLEW_TOP=glitch_block SLEW_NETLIST=$(GLITCH_TEST)/block.v \
  SLEW_SDC=$(GLITCH_TEST)/block.sdc SLEW_SPEF=$(GLITCH_TEST)/$(3) SLEW_LIBS="$(call GLITCH_TEST_LIBS,$(2))" \
  sta -no_splash -exit scripts/net_slews.tcl
glitch_table = CLASS_OUT=$(GLITCH_SELF)/$(1).tsv CLASS_TOP=glitch_block CLASS_NETLIST=$(GLITCH_TEST)/block.v \
  CLASS_SDC=$(GLITCH_TEST)/$(2).sdc CLASS_SLEWS="$(3)" CLASS_LIBS="$(call GLITCH_TEST_LIBS,SS)" \
  sta -no_splash -exit scripts/net_classes.tcl
glitch_test = python3 scripts/glitch.py --level selftest --table $(GLITCH_SELF)/$(or $(3),block).tsv \
  --corner SS:$(GLITCH_TEST)/$(1):$(GLITCH_SELF)/libs_SS.txt --corner FF:$(GLITCH_TEST)/$(1):$(GLITCH_SELF)/libs_FF.txt \
  --windows func/SS=$(GLITCH_TEST)/windows/block/windows_func_SS.tsv --windows func/FF=$(GLITCH_TEST)/windows/block/windows_func_FF.tsv \
  --constraints func=$(GLITCH_TEST)/block.sdc \
  --port-driver BUFx4_ASAP7_75t_R --misses $(GLITCH_TEST)/$(2) --report $(GLITCH_SELF)/$(basename $(1)).txt

# the same with timed windows for the clock gate: its enable's aggressor switches while the latch
# is open, well before the setup and hold span at the gate's rising edge
gate_test = $(subst windows/block/,windows/gate/,$(call glitch_test,$(1),$(2))) $(if $(3),--fault $(3))

# A second block for the windows: victims into registers of clk, one two buffers ahead of its
# register, a reset net, and aggressors of clk and of reg_clk. Both clocks have one period, so
# that only their names keep them apart.
window_slews = SLEW_OUT=$(GLITCH_SELF)/window_slews_SS.tsv SLEW_TOP=window_block SLEW_NETLIST=$(GLITCH_TEST)/window_block.v \
  SLEW_SDC=$(GLITCH_TEST)/window_block.sdc SLEW_SPEF=$(GLITCH_TEST)/window_block.spef SLEW_LIBS="$(call GLITCH_TEST_LIBS,SS)" \
  sta -no_splash -exit scripts/net_slews.tcl
window_table = CLASS_OUT=$(GLITCH_SELF)/window_block.tsv CLASS_TOP=window_block CLASS_NETLIST=$(GLITCH_TEST)/window_block.v \
  CLASS_SDC=$(GLITCH_TEST)/window_block.sdc CLASS_SLEWS="SS=$(GLITCH_SELF)/window_slews_SS.tsv" \
  CLASS_LIBS="$(call GLITCH_TEST_LIBS,SS)" sta -no_splash -exit scripts/net_classes.tcl
window_test = python3 scripts/glitch.py --level selftest --table $(GLITCH_SELF)/window_block.tsv \
  --corner SS:$(GLITCH_TEST)/window_block.spef:$(GLITCH_SELF)/libs_SS.txt --port-driver BUFx4_ASAP7_75t_R \
  --windows func/SS=$(GLITCH_TEST)/windows/$(1) --constraints func=$(GLITCH_TEST)/window_block.sdc --async clk:reg_clk \
  --misses $(GLITCH_TEST)/$(2) --report $(GLITCH_SELF)/window_$(firstword $(subst /, ,$(1))).txt $(if $(3),--fault $(3))

# $(call glitch_fault,NAME,LINE,COMMAND) passes when COMMAND, run with a planted fault or with
# doctored windows, no longer prints LINE, so the case that expects LINE is seen to catch it
glitch_fault = @echo "fault $(1)"; out=$$($(3) 2>&1); \
  if printf '%s\n' "$$out" | grep -qF -- '$(2)'; then echo "SELFTEST FAIL $(1): '$(2)' still printed"; exit 1; fi

# slews from timing, and tables with an aggressor made fast or untimed by hand
GLITCH_TEST_SLEWS = SS=$(GLITCH_SELF)/slews_SS.tsv FF=$(GLITCH_SELF)/slews_FF.tsv
glitch_fixed_slews = SS=$(GLITCH_TEST)/$(1) FF=$(GLITCH_TEST)/$(1)

glitch-selftest:
	@mkdir -p $(GLITCH_SELF)
	@printf '%s\n' $(call GLITCH_TEST_LIBS,SS) > $(GLITCH_SELF)/libs_SS.txt
	@printf '%s\n' $(call GLITCH_TEST_LIBS,FF) > $(GLITCH_SELF)/libs_FF.txt
	$(call glitch_case,slews-SS,0,net slews: PASS,$(call glitch_slews,slews_SS,SS,good.spef))
	$(call glitch_case,slews-FF,0,net slews: PASS,$(call glitch_slews,slews_FF,FF,good.spef))
	$(call glitch_case,slews-spef-unparsed,1,unparsed.spef line 31,$(call glitch_slews,slews_unparsed,SS,unparsed.spef))
	$(call glitch_case,slews-spef-foreign,1,warnings from reading,$(call glitch_slews,slews_foreign,SS,bad_unlisted.spef))
	$(call glitch_case,table,0,net classes: PASS,$(call glitch_table,block,block,$(GLITCH_TEST_SLEWS)))
	$(call glitch_case,table-first-stage-named,1,sync_stage1/SI is named as a synchronizer,$(call glitch_table,block_named,block_named,$(GLITCH_TEST_SLEWS)))
	$(call glitch_case,table-fast,0,net classes: PASS,$(call glitch_table,block_fast,block,$(call glitch_fixed_slews,slews_fast.tsv)))
	$(call glitch_case,table-untimed,0,net classes: PASS,$(call glitch_table,block_untimed,block,$(call glitch_fixed_slews,slews_untimed.tsv)))
	$(call glitch_case,table-no-slews,0,net classes: PASS,$(call glitch_table,block_no_slews,block,))
	$(call glitch_case,good,0,glitch: PASS;tree not walked: 0 nets,$(call glitch_test,good.spef,misses_none.tsv))
	$(call glitch_case,coupling-raised,1,FAIL en_buf: peak,$(call glitch_test,bad_coupling.spef,misses_none.tsv))
	$(call glitch_case,net-unlisted,1,15 coupled nets judged,$(call glitch_test,bad_unlisted.spef,misses_none.tsv))
	$(call glitch_case,far-sink,1,FAIL clk_buf: peak;| sync_stage2/CLK |,$(call glitch_test,far_coupling.spef,misses_none.tsv))
	$(call glitch_case,far-sink-loop,1,FAIL clk_buf: peak;tree not walked: 1 nets (loop 1),$(call glitch_test,far_loop.spef,misses_none.tsv))
	$(call glitch_case,slew-fast,1,FAIL en_buf: peak,$(call glitch_test,bad_coupling.spef,misses_accepted.tsv,block_fast))
	$(call glitch_case,slew-untimed,1,FAIL en_buf: peak;no slew from timing: 4 nets,$(call glitch_test,bad_coupling.spef,misses_none.tsv,block_untimed))
	$(call glitch_case,slew-column-missing,2,no slew_SS column,$(call glitch_test,bad_coupling.spef,misses_none.tsv,block_no_slews))
	$(call glitch_case,known-miss,0,accepted as known misses: 1,$(call glitch_test,bad_coupling.spef,misses_accepted.tsv))
	$(call glitch_case,known-miss-worse,1,FAIL en_buf: peak,$(call glitch_test,bad_coupling.spef,misses_short.tsv))
	$(call glitch_case,known-miss-class,1,class entries are not accepted;FAIL en_buf: peak,$(call glitch_test,bad_coupling.spef,misses_class.tsv))
	$(call glitch_case,known-miss-class-worse,1,class entries are not accepted;FAIL en_buf: peak,$(call glitch_test,bad_coupling.spef,misses_class_short.tsv))
	$(call glitch_case,known-miss-net-first,1,class entries are not accepted;FAIL en_buf: peak,$(call glitch_test,bad_coupling.spef,misses_net_first.tsv))
	$(call glitch_case,known-miss-class-unknown,1,class entries are not accepted,$(call glitch_test,bad_coupling.spef,misses_class_unknown.tsv))
	$(call glitch_case,spef-unparsed,2,cannot run,$(call glitch_test,unparsed.spef,misses_none.tsv))
	$(call glitch_case,spef-missing,2,cannot run,$(call glitch_test,absent.spef,misses_none.tsv))
	$(call glitch_case,gate-open,1,FAIL en_buf: peak,$(call gate_test,bad_coupling.spef,misses_none.tsv))
	$(call glitch_fault,gate-open-shut,FAIL en_buf: peak,$(call gate_test,bad_coupling.spef,misses_none.tsv,gate))
	$(call glitch_case,window-slews,0,net slews: PASS,$(window_slews))
	$(call glitch_case,window-table,0,net classes: PASS,$(window_table))
	$(call glitch_case,window-pass,0,glitch: PASS;accepted as known misses: 2;selftest:v_rst,$(call window_test,pass/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_case,window-inside,1,FAIL v_in: peak,$(call window_test,inside/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_fault,window-inside-span,FAIL v_in: peak,$(call window_test,inside/windows_func_SS.tsv,misses_window.tsv,span))
	$(call glitch_case,window-decay,1,FAIL v_decay: peak,$(call window_test,decay/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_fault,window-decay-cut,FAIL v_decay: peak,$(call window_test,decay/windows_func_SS.tsv,misses_window.tsv,decay))
	$(call glitch_case,window-far,1,FAIL v_far: peak,$(call window_test,far/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_fault,window-far-unmoved,FAIL v_far: peak,$(call window_test,far_unmoved/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_case,window-async,1,FAIL v_async: peak,$(call window_test,pass/windows_func_SS.tsv,misses_none.tsv))
	$(call glitch_fault,window-async-related,FAIL v_async: peak,$(call window_test,pass/windows_func_SS.tsv,misses_none.tsv,async))
	$(call glitch_case,window-reset-victim,1,FAIL v_rst: peak,$(call window_test,pass/windows_func_SS.tsv,misses_none.tsv))
	$(call glitch_fault,window-reset-victim-data,FAIL v_rst: peak,$(call window_test,pass/windows_func_SS.tsv,misses_none.tsv,reset))
	$(call glitch_case,window-reset-aggressor,1,FAIL v_byrst: peak,$(call window_test,reset/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_fault,window-reset-aggressor-timed,FAIL v_byrst: peak,$(call window_test,reset/windows_func_SS.tsv,misses_window.tsv,reset))
	$(call glitch_case,window-unlisted,1,FAIL v_nowin: peak;taken as switching at any instant: 1,$(call window_test,nowin/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_fault,window-unlisted-quiet,FAIL v_nowin: peak,$(call window_test,nowin/windows_func_SS.tsv,misses_window.tsv,missing))
	$(call glitch_case,window-one-edge,1,FAIL v_in: peak,$(call window_test,edge/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_fault,window-one-edge-quiet,FAIL v_in: peak,$(call window_test,edge/windows_func_SS.tsv,misses_window.tsv,edge))
	$(call glitch_case,window-corner,1,is not the session,$(call window_test,corner/windows_func_FF.tsv,misses_window.tsv))
	$(call glitch_fault,window-corner-taken,is not the session,$(call window_test,corner/windows_func_FF.tsv,misses_window.tsv,session))
	$(call glitch_case,window-mode,1,gives clk a period of 10000 ps,$(call window_test,mode/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_fault,window-mode-taken,gives clk a period,$(call window_test,mode/windows_func_SS.tsv,misses_window.tsv,session))
	$(call glitch_case,window-header,2,unexpected header,$(call window_test,header/windows_func_SS.tsv,misses_window.tsv))
	$(call glitch_case,window-missing,2,cannot read the window file,$(call window_test,absent/windows_func_SS.tsv,misses_window.tsv))
	@echo "glitch self-test: PASS"

# continuous integration
ci: glitch-selftest
