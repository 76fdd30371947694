SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := eqcheck

# the router keeps the clock trunk's nets on the layers that this hook names
export CLOCK_TRUNK_HOOK := $(CURDIR)/tools/clock_trunk_layers.tcl

# the router's options for the metal-only ECO's route
export ECO_ROUTE_HOOK := $(CURDIR)/tools/eco_route.tcl

# the router's options for the routed ECO's reset and hold repairs
export ECO_MARGIN_HOOK := $(CURDIR)/tools/eco_margin_repair.tcl

# lines of the router's global route log that the lane targets print
ROUTE_LOG_SUMMARY := ^Total\|GRT-9011\|GRT-9038
ROUTE_LOG_OVERFLOW := GRT-9038\|^Total

.SECONDEXPANSION:

# synthesis of one level, slow corner, with its hardened levels as black boxes
$(BUILD)/synth/%/synth.v: $(STAMPS)/synth-%.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(call slow_libs,$*)" SYNTH_LEFS="$(call lefs,$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_RESETS="$($*_RESETS)" SYNTH_RTL="$($*_RTL)" SYNTH_SDC=constraints/$*.sdc SDC_MODE=func \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep "FLOW-040" $(@D)/synth.log

# outline from the synthesized cell area
$(BUILD)/%/floorplan.mk: $(BUILD)/synth/%/synth.v flow/floorplan.py
	@mkdir -p $(@D)
	$(PYTHON) flow/floorplan.py --netlist $< --liberty $(call slow_libs,$*) \
	  --lef $(foreach macro,$($*_MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
	  --utilization $(UTILIZATION) --height $($*_HEIGHT) --keepout $($*_KEEPOUT) \
	  --min-column $($*_MIN_COLUMN) $(if $($*_DIE_WIDTH),--die-width $($*_DIE_WIDTH) --max-utilization $(MAX_UTILIZATION)) \
	  --output $@

# the stock flow on the router, through a stage: flow-STAGE-LEVEL
FLOW_RESULTS = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
flow_make = $(MAKE) -C $(BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	LEVEL_NETLIST=$(PROJECT_DIR)/$(BUILD)/synth/$(1)/synth.v \
	LEVEL_FLOORPLAN=$(PROJECT_DIR)/$(BUILD)/$(1)/floorplan.mk \
	LEVEL_MACROS="$($(1)_MACROS)" LEVEL_KEEPOUT=$($(1)_KEEPOUT) OPENROAD_EXE=$(PNR_EXE)

flow-%: $(BUILD)/$$(lastword $$(subst -, ,$$*))/floorplan.mk
	$(call flow_make,$(lastword $(subst -, ,$*))) $(firstword $(subst -, ,$*))

# a DEF of each saved stage, since the router's databases are its own
def-%:
	for stage in $(DEF_STAGES); do \
	  test -f $(call FLOW_RESULTS,$*)/$$stage.odb || continue; \
	  STAGE_ODB=$(call FLOW_RESULTS,$*)/$$stage.odb STAGE_DEF=$(BUILD)/$*/$$stage.def \
	  $(call run_script,flow/common/write_def.tcl) > $(BUILD)/$*/$$stage.def.log 2>&1 || exit 1; \
	done

# a script of OpenROAD commands on a saved stage of a level
run_on_stage = STAGE_ODB=$(call FLOW_RESULTS,$(3))/$(2).odb LEVEL_SDC=$(PROJECT_DIR)/constraints/$(3).sdc \
	LEVEL_LIBS="$(call slow_libs,$(3))" REPORT_DIR=$(BUILD)/$(3)/reports/$(2) \
	$(call run_script,flow/common/$(1).tcl)

# any script of OpenROAD commands on the router
run_script = $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1)

# equivalence of a level's placed netlist with its RTL, scan held off and the scan
# inputs held at 0 (the top's layout wires the lanes' scan inputs to its ports, where
# the RTL ties them low); with two clocks the guard against pulses is off, and
# crossings are left to sign-off
EQUIV_DIR = $(realpath $(BUILD))/$(1)/equivalence
equiv-%:
	rm -rf $(call EQUIV_DIR,$*) && mkdir -p $(call EQUIV_DIR,$*)/inputs
	cp -r $(BUILD)/synth/$*/stages $(call EQUIV_DIR,$*)/inputs/stages
	$(SYNTH_EXE) ref --top $* $(foreach lib,$(call slow_libs,$*),--lib $(lib)) \
	  $(foreach box,$($*_BLACKBOXES),--blackbox $(box)) --remove-port scan_out \
	  -o $(call EQUIV_DIR,$*)/inputs/reference.v $($*_RTL) > $(call EQUIV_DIR,$*)/reference.log 2>&1
	STAGE_ODB=$(call FLOW_RESULTS,$*)/$(EQUIV_STAGE).odb NETLIST=$(call EQUIV_DIR,$*)/inputs/netlist.v \
	  $(call run_script,flow/common/write_functional_netlist.tcl) > $(call EQUIV_DIR,$*)/netlist.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$*'" \
	  "verilog_design2_top: '$*'" \
	  "liberty_files: [$(subst $(SPACE),$(COMMA) ,$(call slow_libs,$*))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(SPACE),$(COMMA) ,$($*_CLOCKS))]" \
	  "constants: {scan_en: 0$(foreach bit,$(shell seq 0 $$(($($*_SCAN_CHAINS) - 1))),$(COMMA) 'scan_in[$(bit)]': 0)}" \
	  $(if $(word 2,$($*_CLOCKS)),"control_rule: off") \
	  "hints: ['inputs/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(call EQUIV_DIR,$*)/job.yaml
	cd $(call EQUIV_DIR,$*) && $(EQUIV_EXE) --config job.yaml

SPACE := $(subst ,, )
COMMA := ,
