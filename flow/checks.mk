BUILD ?= build
ASAP7 ?= $(FLOW_HOME)/platforms/asap7
CHECK_PYTHON ?= python3
CHECK_CASES = tests/cases/checks

CHECK_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_PART_LEFS = $(CHECK_LEFS) $(ASAP7)/lef/fakeregfile_64x64.lef
CHECK_PLANE_LEFS = $(CHECK_LEFS) $(ASAP7)/lef/fakeram7_256x32.lef

CHECK_FLOORPLAN = $(CHECK_PYTHON) scripts/check_floorplan.py
CHECK_TARGETS = $(CHECK_PYTHON) scripts/check_targets.py
CHECK_PERIOD = $(CHECK_PYTHON) scripts/check_period.py

# layouts under test
PART_FLOORPLAN_DEF ?= $(BUILD)/part/2_floorplan.def
PART_PLACE_DEF ?= $(BUILD)/part/5_place.def
PLANE_PLACE_DEF ?= $(BUILD)/plane/4_place.def
PLANE_PART_LEF ?= $(BUILD)/part/views/xbar_part.lef

# Set CHECK_CHAINS=1 once the layouts are stitched, so that unstitched chains fail.
CHECK_CHAINS ?=
# keep-out around the group tables, in um; empty leaves them unjudged
PLANE_MACRO_HALO ?=

.PHONY: check-floorplan-part check-floorplan-plane check-slvt check-ir check-period check-selftest

check-floorplan-part: $(PART_PLACE_DEF) $(PART_FLOORPLAN_DEF)
	$(CHECK_FLOORPLAN) --level part --def $(PART_PLACE_DEF) --floorplan-def $(PART_FLOORPLAN_DEF) \
	  --settings flow/part/settings.tcl --spares flow/part/spares.tcl --lef $(CHECK_PART_LEFS) $(if $(CHECK_CHAINS),--chains)

# an ECO's plan, whose spare cells are then counted as in use
PLANE_ECO_SPARES ?=

check-floorplan-plane: $(PLANE_PLACE_DEF) $(PLANE_PART_LEF)
	$(CHECK_FLOORPLAN) --level plane --def $(PLANE_PLACE_DEF) --settings flow/plane/settings.tcl --spares flow/plane/spares.tcl \
	  --lef $(CHECK_PLANE_LEFS) $(PLANE_PART_LEF) $(if $(CHECK_CHAINS),--chains) \
	  $(if $(PLANE_ECO_SPARES),--eco-spares $(PLANE_ECO_SPARES)) \
	  $(if $(PLANE_MACRO_HALO),--halo $(PLANE_MACRO_HALO))

# SLVT share of each level's own cells
PART_SLVT_INPUT ?= $(PART_PLACE_DEF)
PLANE_SLVT_INPUT ?= $(PLANE_PLACE_DEF)

check-slvt: $(PART_SLVT_INPUT) $(PLANE_SLVT_INPUT)
	$(CHECK_TARGETS) slvt --level part=$(PART_SLVT_INPUT) --level plane=$(PLANE_SLVT_INPUT)

# static IR drop of both levels, per rail
PART_SIGNOFF_REPORT ?= $(BUILD)/signoff/xbar_part/report.json
PLANE_SIGNOFF_REPORT ?= $(BUILD)/signoff/xbar_plane/report.json

check-ir:
	$(CHECK_TARGETS) ir --part $(PART_SIGNOFF_REPORT) --plane $(PLANE_SIGNOFF_REPORT)

# setup margin of the top's table address paths, an aim beyond sign-off's bar, timed in OpenROAD on
# the top's sign-off run with its mode file
TABLE_AIM_PS = 15
TABLE_TOP_RUN ?= $(BUILD)/signoff/xbar_plane
TABLE_CHECK = $(BUILD)/checks/table_address

.PHONY: check-table-address
check-table-address:
	@mkdir -p $(dir $(TABLE_CHECK))
	TABLE_TOP_RUN=$(TABLE_TOP_RUN) TABLE_AIM_PS=$(TABLE_AIM_PS) TABLE_OUT=$(TABLE_CHECK).txt \
	  openroad -no_splash -exit scripts/table_address.tcl > $(TABLE_CHECK).log 2>&1 \
	  || { cat $(TABLE_CHECK).log; exit 1; }
	@cat $(TABLE_CHECK).txt

# every stated clock period against the limits
check-period:
	$(CHECK_PERIOD)

# Each check must pass on its good case and fail on each bad one with the line given.
# Arguments: case name, expected exit status, expected line, command.
selftest_case = @echo "case $(1)"; out=$$($(4) 2>&1); status=$$?; \
  printf '%s\n' "$$out" | grep -v '^PASS\|^note' | sed 's/^/  /'; \
  if [ $$status -ne $(2) ]; then echo "SELFTEST FAIL $(1): exit status $$status, expected $(2)"; exit 1; fi; \
  if ! printf '%s\n' "$$out" | grep -qF -- '$(3)'; then echo "SELFTEST FAIL $(1): no line with '$(3)'"; exit 1; fi

CHECK_PART_CASE = $(CHECK_FLOORPLAN) --level part --settings $(CHECK_CASES)/part_settings.tcl \
  --spares $(CHECK_CASES)/part_spares.tcl --lef $(CHECK_PART_LEFS) $(CHECK_CASES)/logic_block.lef --chains
CHECK_PART_PLACED = $(CHECK_PART_CASE) --floorplan-def $(CHECK_CASES)/part_floorplan.def --def
CHECK_PLANE_CASE = $(CHECK_FLOORPLAN) --level plane --spares $(CHECK_CASES)/plane_spares.tcl \
  --lef $(CHECK_PLANE_LEFS) $(CHECK_CASES)/xbar_part_abstract.lef --chains
CHECK_PLANE_PLACED = $(CHECK_PLANE_CASE) --settings $(CHECK_CASES)/plane_settings.tcl --def
CHECK_HANDOFF_SDC = $(CHECK_PYTHON) scripts/check_handoff_sdc.py --source $(CHECK_CASES)/handoff_source.sdc \
  --top handoff_block --netlist $(CHECK_CASES)/handoff_block.v --sdc
# The period cases read the repository with one file swapped. The specification is
# also swapped for an excerpt at the limits' periods, so that its wording decides no case.
CHECK_PERIOD_CASE = $(CHECK_PERIOD) --replace doc/spec.rst=$(CHECK_CASES)/period_spec.rst
# The cases print their findings, so the report file of the abstract check is dropped.
CHECK_ABSTRACT = openroad -no_splash -python -exit scripts/check_abstract.py $(ASAP7)/lef/asap7_tech_1x_201209.lef

check-selftest:
	$(call selftest_case,part-good,0,: PASS,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_placed.def)
	$(call selftest_case,part-outline,1,FAIL outline,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_outline_tall.def)
	$(call selftest_case,part-utilization,1,FAIL utilization,$(CHECK_PART_CASE) \
	  --floorplan-def $(CHECK_CASES)/part_floorplan_dense.def --def $(CHECK_CASES)/part_placed.def)
	$(call selftest_case,part-utilization-near,1,FAIL utilization,$(CHECK_PART_CASE) \
	  --floorplan-def $(CHECK_CASES)/part_floorplan_loose.def --def $(CHECK_CASES)/part_placed.def)
	$(call selftest_case,part-pin-side,1,FAIL pins/south,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_pin_east.def)
	$(call selftest_case,part-pin-layer,1,FAIL pins/layers,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_pin_m4.def)
	$(call selftest_case,part-memory-turned,1,FAIL memories/orientation,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_sram_turned.def)
	$(call selftest_case,part-keepout,1,FAIL keepouts,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_cell_in_halo.def)
	$(call selftest_case,part-band,1,FAIL band,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_band_short.def)
	$(call selftest_case,part-plain-flop,1,FAIL scan/flops,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_plain_flop.def)
	$(call selftest_case,part-scan-enable,1,FAIL scan/enable,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_scan_enable_tied.def)
	$(call selftest_case,part-chain-broken,1,FAIL scan/chain1,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_chain_broken.def)
	$(call selftest_case,part-not-stitched,1,chains not stitched,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_not_stitched.def)
	$(call selftest_case,part-layers,1,FAIL settings/signal_layers,$(CHECK_FLOORPLAN) --level part \
	  --settings $(CHECK_CASES)/part_settings_m7.tcl --spares $(CHECK_CASES)/part_spares.tcl \
	  --lef $(CHECK_PART_LEFS) $(CHECK_CASES)/logic_block.lef \
	  --floorplan-def $(CHECK_CASES)/part_floorplan.def --def $(CHECK_CASES)/part_placed.def)
	$(call selftest_case,part-spares-missing,1,FAIL spares,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_spares_missing.def)
	$(call selftest_case,part-spare-incomplete,1,lane3 lacks nor2,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_spare_incomplete.def)
	$(call selftest_case,part-spare-chained,1,FAIL scan/spares,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_spare_chained.def)
	$(call selftest_case,part-spares-unlisted,2,FAIL cannot run,$(CHECK_PART_CASE) --spares $(CHECK_CASES)/absent.tcl \
	  --floorplan-def $(CHECK_CASES)/part_floorplan.def --def $(CHECK_CASES)/part_placed.def)
	$(call selftest_case,part-missing-def,2,FAIL cannot run,$(CHECK_PART_PLACED) $(CHECK_CASES)/absent.def)
	$(call selftest_case,part-unreadable-def,2,FAIL cannot run,$(CHECK_PART_PLACED) $(CHECK_CASES)/part_settings.tcl)
	$(call selftest_case,plane-good,0,: PASS,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_placed.def)
	$(call selftest_case,plane-mirrored,1,FAIL partitions/orientation,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_part_mirrored.def)
	$(call selftest_case,plane-channel,1,FAIL partitions/channels,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_channel_wide.def)
	$(call selftest_case,plane-table,1,FAIL tables/strip,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_table_north.def)
	$(call selftest_case,plane-input-pin,1,FAIL pins/middle,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_input_pin.def)
	$(call selftest_case,plane-output-pin,1,FAIL pins/outputs,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_output_pin.def)
	$(call selftest_case,plane-chain-clocks,1,FAIL scan/chain4,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_chain_clocks.def)
	$(call selftest_case,plane-spares-missing,1,FAIL spares,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_spares_missing.def)
	$(call selftest_case,plane-spare-used,0,: PASS,$(CHECK_PLANE_PLACED) $(CHECK_CASES)/plane_spare_used.def \
	  --eco-spares $(CHECK_CASES)/plane_eco_spares.tcl)
	$(call selftest_case,plane-spare-unlisted,1,spare_regport_nor2 is in use but not in the ECO,$(CHECK_PLANE_PLACED) \
	  $(CHECK_CASES)/plane_spare_used.def --eco-spares $(CHECK_CASES)/plane_eco_spares_other.tcl)
	$(call selftest_case,plane-layers,1,FAIL settings/signal_layers,$(CHECK_PLANE_CASE) \
	  --settings $(CHECK_CASES)/plane_settings_m8.tcl --def $(CHECK_CASES)/plane_placed.def)
	$(call selftest_case,plane-missing-lef,2,FAIL cannot run,$(CHECK_FLOORPLAN) --level plane --lef $(CHECK_PLANE_LEFS) \
	  --settings $(CHECK_CASES)/plane_settings.tcl --spares $(CHECK_CASES)/plane_spares.tcl \
	  --def $(CHECK_CASES)/plane_placed.def)
	$(call selftest_case,slvt-good,0,slvt check: PASS,$(CHECK_TARGETS) slvt --level part=$(CHECK_CASES)/part_placed.def)
	$(call selftest_case,slvt-over,1,FAIL slvt/netlist,$(CHECK_TARGETS) slvt --level netlist=$(CHECK_CASES)/slvt_over.v)
	$(call selftest_case,slvt-missing,2,FAIL cannot run,$(CHECK_TARGETS) slvt --level part=$(CHECK_CASES)/absent.def)
	$(call selftest_case,ir-good,0,ir check: PASS,$(CHECK_TARGETS) ir --part $(CHECK_CASES)/ir_part.json \
	  --plane $(CHECK_CASES)/ir_plane.json)
	$(call selftest_case,ir-over,1,FAIL ir/VDD,$(CHECK_TARGETS) ir --part $(CHECK_CASES)/ir_part.json \
	  --plane $(CHECK_CASES)/ir_plane_high.json)
	$(call selftest_case,ir-not-run,2,FAIL cannot run,$(CHECK_TARGETS) ir --part $(CHECK_CASES)/ir_part.json \
	  --plane $(CHECK_CASES)/ir_plane_not_run.json)
	$(call selftest_case,ir-missing,2,FAIL cannot run,$(CHECK_TARGETS) ir --part $(CHECK_CASES)/ir_part.json \
	  --plane $(CHECK_CASES)/absent.json)
	$(call selftest_case,handoff-good,0,: PASS,$(CHECK_HANDOFF_SDC) $(CHECK_CASES)/handoff_good.sdc)
	$(call selftest_case,handoff-source,1,FAIL sources a file,$(CHECK_HANDOFF_SDC) $(CHECK_CASES)/handoff_source_kept.sdc)
	$(call selftest_case,handoff-mean-arrival,1,FAIL calls the sign-off procedures,$(CHECK_HANDOFF_SDC) $(CHECK_CASES)/handoff_mean_arrival.sdc)
	$(call selftest_case,handoff-port-delay,1,FAIL 1 of 2 outputs without an early and a late delay,$(CHECK_HANDOFF_SDC) \
	  $(CHECK_CASES)/handoff_port_undelayed.sdc)
	$(call selftest_case,handoff-case-analysis,1,FAIL no case analysis 0 on scan_en,$(CHECK_HANDOFF_SDC) \
	  $(CHECK_CASES)/handoff_case_missing.sdc)
	$(call selftest_case,handoff-driver-library,1,FAIL names a library,$(CHECK_HANDOFF_SDC) \
	  $(CHECK_CASES)/handoff_driver_library.sdc)
	$(call selftest_case,handoff-missing-sdc,2,FAIL cannot run,$(CHECK_HANDOFF_SDC) $(CHECK_CASES)/absent.sdc)
	$(call selftest_case,abstract-good,0,: PASS,$(CHECK_ABSTRACT) $(CHECK_CASES)/abstract_good.lef /dev/null \
	  $(CHECK_CASES)/abstract_block.def)
	$(call selftest_case,abstract-vdd-m8,1,FAIL VDD has no port on M8,$(CHECK_ABSTRACT) \
	  $(CHECK_CASES)/abstract_vdd_no_m8.lef /dev/null $(CHECK_CASES)/abstract_block.def)
	$(call selftest_case,abstract-m8-obstructed,1,FAIL 1 obstructions on M8,$(CHECK_ABSTRACT) \
	  $(CHECK_CASES)/abstract_m8_obstructed.lef /dev/null $(CHECK_CASES)/abstract_block.def)
	$(call selftest_case,abstract-m7-open,1,FAIL M7 is not closed over the outline,$(CHECK_ABSTRACT) \
	  $(CHECK_CASES)/abstract_m7_open.lef /dev/null $(CHECK_CASES)/abstract_block.def)
	$(call selftest_case,abstract-pin-count,1,FAIL 6 pins in the layout,$(CHECK_ABSTRACT) \
	  $(CHECK_CASES)/abstract_good.lef /dev/null $(CHECK_CASES)/abstract_block_extra_pin.def)
	$(call selftest_case,abstract-missing-lef,2,FAIL cannot run,$(CHECK_ABSTRACT) $(CHECK_CASES)/absent.lef /dev/null \
	  $(CHECK_CASES)/abstract_block.def)
	$(call selftest_case,abstract-missing-def,2,FAIL cannot run,$(CHECK_ABSTRACT) $(CHECK_CASES)/abstract_good.lef /dev/null \
	  $(CHECK_CASES)/absent.def)
	$(call selftest_case,period-good,0,period check: PASS,$(CHECK_PERIOD_CASE))
	$(call selftest_case,period-sdc,1,set core_period: 943 ps,$(CHECK_PERIOD_CASE) \
	  --replace constraints/xbar_plane.sdc=$(CHECK_CASES)/period_plane_943.sdc)
	$(call selftest_case,period-design,1,clk target_ns: 0.943 ns,$(CHECK_PERIOD_CASE) \
	  --replace designs/xbar_part.json=$(CHECK_CASES)/period_part_target.json)
	$(call selftest_case,period-spec,1,opening frequency: 1.06 GHz,$(CHECK_PERIOD) \
	  --replace doc/spec.rst=$(CHECK_CASES)/period_spec_943.rst)
	$(call selftest_case,period-renamed,2,FAIL cannot run: constraints/xbar_plane.sdc,$(CHECK_PERIOD_CASE) \
	  --replace constraints/xbar_plane.sdc=$(CHECK_CASES)/period_plane_renamed.sdc)
	$(call selftest_case,period-unit,2,869ps is not a number,$(CHECK_PERIOD_CASE) \
	  --replace constraints/xbar_part.sdc=$(CHECK_CASES)/period_part_suffix.sdc)
	$(call selftest_case,period-limits,2,no [[timing.clock]] for clk in signoff/xbar_plane.limits.toml,$(CHECK_PERIOD_CASE) \
	  --replace signoff/xbar_plane.limits.toml=$(CHECK_CASES)/period_plane_limits_no_clk.toml)
	$(call selftest_case,period-missing,2,FAIL cannot run,$(CHECK_PERIOD_CASE) \
	  --replace designs/xbar_plane.json=$(CHECK_CASES)/absent.json)
	@echo "check-selftest: PASS"

# The crosstalk and glitch entries of flow/known_misses.tsv are written from a build's own lists
# of the endpoints below 0 and the nets over a bar, each with the cause of its pattern in
# flow/miss_causes.tsv. Entries of the other checks are kept.
# KNOWN_MISS_HOLD names the entries of an earlier run, each kept as it stands where it still
# covers its item
KNOWN_MISS_HOLD ?=

.PHONY: known-miss-entries
known-miss-entries:
	python3 scripts/miss_entries.py --keep flow/known_misses.tsv \
	  --xtalk $(foreach level,part plane flat,$(BUILD)/xtalk/$(level)/below.tsv) \
	  --glitch $(foreach level,part plane flat,$(BUILD)/glitch/$(level)/entries.tsv) \
	  --causes flow/miss_causes.tsv $(if $(KNOWN_MISS_HOLD),--hold $(KNOWN_MISS_HOLD)) --out flow/known_misses.tsv
