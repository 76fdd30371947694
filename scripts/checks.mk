# the simulator's command lines
include tools/sim.mk

.PHONY: checks scan scan-lane scan-top xcheck xcheck-rtl xcheck-synth xcheck-layout latency latency-rtl latency-netlist
.PHONY: equivalence flat-timing boundary ir-sum drain drain-rtl drain-netlist resets resets-rtl resets-netlist accum

CHECKS_DIR := $(BUILD)/checks
CHECKS_TIMEOUT := 1800
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v
ALL_MACROS := $(sort $(rssi_lane_MACROS) $(rssi_mapper_MACROS))
MEMORY_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(ALL_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
LANE_LEF ?= $(BUILD)/rssi_lane/views/rssi_lane.lef

checks: scan xcheck latency flat-timing ir-sum drain resets boundary control equivalence formal power-intent power-breakdown \
  survivor-cases accum spares bench-extra counters

# scan shift through every chain, on the netlist of each level's latest layout
latest_layout = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,6_final.def 5_3_fillcell.def 5_2_route.def 5_1_grt.def 4_cts.def 3_place.def)))
SCAN_rssi_lane_DEF ?= $(call latest_layout,rssi_lane)
SCAN_rssi_mapper_DEF ?= $(call latest_layout,rssi_mapper)
SCAN_rssi_lane_LEFS = $(call lefs,rssi_lane)
SCAN_rssi_mapper_LEFS = $(call lefs,rssi_mapper) $(LANE_LEF)
SCAN_rssi_lane_NETLISTS = $(CHECKS_DIR)/scan/rssi_lane/rssi_lane.v
SCAN_rssi_mapper_NETLISTS = $(CHECKS_DIR)/scan/rssi_mapper/rssi_mapper.v $(CHECKS_DIR)/scan/rssi_lane/rssi_lane.v

# top chain 4 L + i is chain i of lane L
SCAN_rssi_mapper_TRACE = --partition-chains u_lane:4

# chain lengths; the spare flops stay off the chains
SCAN_rssi_lane_LENGTHS := 821 821 821 822
SCAN_rssi_mapper_LENGTHS := $(foreach lane,0 1 2 3,$(SCAN_rssi_lane_LENGTHS)) 1736 1736 1736 1736 81
SCAN_SPARE_FLOPS := spare_c*_flop_*

scan: scan-lane scan-top
scan-lane: $(CHECKS_DIR)/scan/rssi_lane/passed
scan-top: $(CHECKS_DIR)/scan/rssi_mapper/passed

$(CHECKS_DIR)/scan/%/netlist: FORCE
	@test -n "$(SCAN_$*_DEF)" || { echo "scan: no layout of $* under $(BUILD)/$*"; exit 1; }
	@mkdir -p $(@D)
	@echo "scan: $* from $(SCAN_$*_DEF)"
	NETLIST_LEFS="$(SCAN_$*_LEFS)" NETLIST_DEF=$(SCAN_$*_DEF) NETLIST_OUT=$(@D)/$*.v \
	  $(OPENROAD) -exit -no_init scripts/def_to_verilog.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }

$(CHECKS_DIR)/scan/rssi_mapper/passed: $(CHECKS_DIR)/scan/rssi_lane/netlist
$(CHECKS_DIR)/scan/%/passed: $(CHECKS_DIR)/scan/%/netlist
	rm -f $@
	$(PYTHON) scripts/scan_chains.py trace --top $* --netlist $(SCAN_$*_NETLISTS) $(SCAN_$*_TRACE) \
	  --lengths $(SCAN_$*_LENGTHS) --spare-flops '$(SCAN_SPARE_FLOPS)' \
	  --cells $(CELL_MODELS) $(MEMORY_MODELS) --out $(@D)
	status=0; timeout $(CHECKS_TIMEOUT) $(SIM_GATES) $(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_$*_NETLISTS) \
	  tests/scan/scan_shifter.sv tests/scan/$*_scan_tb.sv --top $*_scan_tb +lengths=$(@D)/lengths.txt \
	  > $(@D)/shift.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/scan_chains.py check --chains $(@D)/chains.json --log $(@D)/shift.log --status $$status
	touch $@

# spare cell clusters of each routed level: their cells by kind, share of the logic cells and
# reach to the farthest register, and at the top the spares beside the register port's core side
SPARES_DIR = $(CHECKS_DIR)/spares
SPARES_rssi_lane_DEF ?= $(BUILD)/rssi_lane/6_final.def
SPARES_rssi_mapper_DEF ?= $(BUILD)/rssi_mapper/6_final.def
SPARES_rssi_lane_LEFS = $(call lefs,rssi_lane)
SPARES_rssi_mapper_LEFS = $(call lefs,rssi_mapper) $(LANE_LEF)
SPARES_LIMITS := --max-flop-distance 150 --min-share 1.0
SPARES_rssi_mapper_NEAR := --near-unit u_csr --near-clock clk_core --near-distance 100 --min-near-gates 20 --min-near-flops 2
SPARES_LEVELS := rssi_lane rssi_mapper

.PHONY: spares $(addprefix spares-,$(SPARES_LEVELS)) spares-images layout-sums
spares: $(addprefix spares-,$(SPARES_LEVELS))

$(addprefix spares-,$(SPARES_LEVELS)): spares-%:
	@mkdir -p $(SPARES_DIR)/$*
	status=0; $(PYTHON) scripts/spares_report.py --level $* --def $(SPARES_$*_DEF) --lef $(SPARES_$*_LEFS) \
	  $(SPARES_LIMITS) $(SPARES_$*_NEAR) --out $(SPARES_DIR)/$* > $(SPARES_DIR)/$*/report.log 2>&1 || status=$$?; \
	cat $(SPARES_DIR)/$*/report.log; exit $$status

# the placed cells of each routed level with a red box over each spare cluster, cut to 64 colours;
# drawn at twice the width and scaled down, which keeps the cell outlines readable
SPARES_IMAGE_DIR ?= doc/images
SPARES_IMAGE_rssi_lane_WIDTH := 900
SPARES_IMAGE_rssi_mapper_WIDTH := 2000

spares-images:
	@mkdir -p $(SPARES_DIR)
	$(foreach level,$(SPARES_LEVELS),\
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(SPARES_$(level)_DEF) IMAGE_LEFS="$(SPARES_$(level)_LEFS)" \
	  IMAGE_PNG=$(SPARES_DIR)/$(level)_layout.png IMAGE_WIDTH=$$(( 2 * $(SPARES_IMAGE_$(level)_WIDTH) )) \
	  $(OPENROAD) -gui -exit scripts/spares_image.tcl > $(SPARES_DIR)/$(level)_image.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/$(level)_image.log; exit 1; }; \
	  $(PYTHON) scripts/spares_image.py --def $(SPARES_$(level)_DEF) --lef $(SPARES_$(level)_LEFS) \
	  --layout $(SPARES_DIR)/$(level)_layout.png --width $(SPARES_IMAGE_$(level)_WIDTH) --colors 64 --max-kb 300 \
	  --out $(SPARES_IMAGE_DIR)/$(level)_spares.png || exit 1;)

# digests of each level's final DEF and GDS; LAYOUT_SUMS_EXPECT names a recorded file to compare with
LAYOUT_SUMS_EXPECT ?=
layout-sums:
	$(PYTHON) scripts/layout_sums.py $(foreach level,rssi_lane rssi_mapper,--layout $(level) $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/6_final.gds) \
	  --out $(BUILD)/layout_sums.txt $(if $(LAYOUT_SUMS_EXPECT),--expect $(LAYOUT_SUMS_EXPECT))

# no control output unknown once each domain's reset is released, on the RTL, the synthesized
# netlists and those of the latest layouts
XCHECK_rtl_FILES = $(call design_files,rssi_mapper,)
XCHECK_synth_FILES = $(BUILD)/synth/rssi_mapper/synth.v $(BUILD)/synth/rssi_lane/synth.v
XCHECK_layout_FILES = $(SCAN_rssi_mapper_NETLISTS)
XCHECK_rtl_SIM = $(SIM_RTL)
XCHECK_synth_SIM = $(SIM_GATES)
XCHECK_layout_SIM = $(SIM_GATES)

xcheck: xcheck-rtl xcheck-synth xcheck-layout
xcheck-layout: $(CHECKS_DIR)/scan/rssi_mapper/netlist $(CHECKS_DIR)/scan/rssi_lane/netlist
xcheck-rtl xcheck-synth xcheck-layout: xcheck-%:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@test -n "$(XCHECK_$*_FILES)" || { echo "xcheck: no sources"; exit 1; }
	@ls $(XCHECK_$*_FILES) > /dev/null
	status=0; timeout $(CHECKS_TIMEOUT) $(XCHECK_$*_SIM) $(CELL_MODELS) $(MEMORY_MODELS) $(XCHECK_$*_FILES) \
	  tests/xcheck/rssi_mapper_xcheck_tb.sv --top rssi_mapper_xcheck_tb > $(CHECKS_DIR)/xcheck/$*.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/sim_log.py --log $(CHECKS_DIR)/xcheck/$*.log --status $$status --pass-line "XCHECK PASS" \
	  --allow "xcheck \d+ core cycles and \d+ register port cycles watched$$" --show "^xcheck"

# accumulate latency from each lane's output register to the bank memories, with one open window
# and with the aligned workload, on the RTL and on the netlists of the routed top and lane
LATENCY_DIR := $(BUILD)/latency
LATENCY_BOUND ?= 7
LATENCY_rssi_lane_DEF ?= $(BUILD)/rssi_lane/6_final.def
LATENCY_rssi_mapper_DEF ?= $(BUILD)/rssi_mapper/6_final.def
LATENCY_rssi_lane_LEFS = $(call lefs,rssi_lane)
LATENCY_rssi_mapper_LEFS = $(call lefs,rssi_mapper) $(LANE_LEF)
LATENCY_NETLISTS := $(LATENCY_DIR)/netlist/rssi_mapper.v $(LATENCY_DIR)/netlist/rssi_lane.v

latency: latency-rtl latency-netlist

latency-rtl:
	$(PYTHON) tests/latency/run_latency.py --bound $(LATENCY_BOUND) --out $(LATENCY_DIR)/rtl

# written anew each time, since a DEF given on the command line may be older than the last netlist
$(LATENCY_NETLISTS): $(LATENCY_DIR)/netlist/%.v: FORCE
	@test -f "$(LATENCY_$*_DEF)" || { echo "latency: no layout $(LATENCY_$*_DEF)"; exit 1; }
	@mkdir -p $(@D)
	@echo "latency: $* from $(LATENCY_$*_DEF)"
	NETLIST_LEFS="$(LATENCY_$*_LEFS)" NETLIST_DEF=$(LATENCY_$*_DEF) NETLIST_OUT=$@ \
	  $(OPENROAD) -exit -no_init scripts/def_to_verilog.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

# the top's netlist holds u_lane0 to u_lane3 as instances of the lane's
latency-netlist: $(LATENCY_NETLISTS)
	$(PYTHON) tests/latency/run_latency.py --bound $(LATENCY_BOUND) --out $(LATENCY_DIR)/netlist \
	  --simulator "$(SIM_GATES) $(SIM_THREADS) +define+LATENCY_NETLIST --top rssi_latency_tb" \
	  --sources $(CELL_MODELS) $(LATENCY_NETLISTS) --timeout $(CHECKS_TIMEOUT)

# the readout's drain time with sixteen measurements completing together, and each domain's reset in
# mid-traffic, on the RTL and on the netlists of whatever routed top and lane the build holds
PORT_TESTS_DIR := $(CHECKS_DIR)/ports
ROUTED_rssi_lane_DEF ?= $(BUILD)/rssi_lane/6_final.def
ROUTED_rssi_mapper_DEF ?= $(BUILD)/rssi_mapper/6_final.def
ROUTED_rssi_lane_LEFS = $(call lefs,rssi_lane)
ROUTED_rssi_mapper_LEFS = $(call lefs,rssi_mapper) $(LANE_LEF)
ROUTED_NETLISTS := $(PORT_TESTS_DIR)/netlist/rssi_mapper.v $(PORT_TESTS_DIR)/netlist/rssi_lane.v
PORT_TESTS_rtl_SOURCES = $(CELL_MODELS) $(MEMORY_MODELS) $(call design_files,rssi_mapper,)
PORT_TESTS_netlist_SOURCES = $(CELL_MODELS) $(MEMORY_MODELS) $(ROUTED_NETLISTS)
PORT_TESTS_rtl_SIM = $(SIM_RTL) $(SIM_THREADS)
PORT_TESTS_netlist_SIM = $(SIM_GATES) $(SIM_THREADS)

# frames from a completing window to the cell's next window that the drain must leave clear, with
# the other cells accumulating and without
DRAIN_FULL_GAP ?= 8
DRAIN_IDLE_GAP ?= 5
DRAIN_FLAGS ?=
RESETS_FLAGS ?=

drain: drain-rtl drain-netlist
resets: resets-rtl resets-netlist
drain-netlist resets-netlist: $(ROUTED_NETLISTS)

# written anew each time, since the layout is rebuilt under the same name
$(ROUTED_NETLISTS): $(PORT_TESTS_DIR)/netlist/%.v: FORCE
	@test -f "$(ROUTED_$*_DEF)" || { echo "no routed layout $(ROUTED_$*_DEF)"; exit 1; }
	@mkdir -p $(@D)
	@echo "$* netlist from $(ROUTED_$*_DEF), $$(date -r $(ROUTED_$*_DEF) '+%F %T')"
	NETLIST_LEFS="$(ROUTED_$*_LEFS)" NETLIST_DEF=$(ROUTED_$*_DEF) NETLIST_OUT=$@ \
	  $(OPENROAD) -exit -no_init scripts/def_to_verilog.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

drain-rtl drain-netlist: drain-%:
	$(PYTHON) tests/drain/run_drain.py --out $(PORT_TESTS_DIR)/drain/$* --timeout $(CHECKS_TIMEOUT) \
	  --full-gap $(DRAIN_FULL_GAP) --idle-gap $(DRAIN_IDLE_GAP) $(DRAIN_FLAGS) \
	  --simulator "$(PORT_TESTS_$*_SIM) $(call sim_include,tests/drain) $(call sim_top,rssi_drain_tb)" \
	  --sources $(PORT_TESTS_$*_SOURCES)

resets-rtl resets-netlist: resets-%:
	$(PYTHON) tests/resets/run_resets.py --out $(PORT_TESTS_DIR)/resets/$* --timeout $(CHECKS_TIMEOUT) $(RESETS_FLAGS) \
	  --simulator "$(PORT_TESTS_$*_SIM) $(call sim_include,tests/drain) $(call sim_top,rssi_resets_tb)" \
	  --sources $(PORT_TESTS_$*_SOURCES)

# the unit bench of the register port, coefficient broadcast, context store and gate on the RTL, with
# every register and memory of the bench and the design starting at zeros, at ones and at three seeds
CONTROL_DIR := $(CHECKS_DIR)/control
CONTROL_FILES = $(shell cat tests/control/control.f 2>/dev/null)
CONTROL_STARTS ?= zeros ones random1 random2 random4
CONTROL_RUNS = $(addprefix control-,$(CONTROL_STARTS))

.PHONY: control $(CONTROL_RUNS)
control: $(CONTROL_RUNS)

$(CONTROL_RUNS): control-%:
	@mkdir -p $(CONTROL_DIR)
	@test -n "$(CONTROL_FILES)" || { echo "control: no sources in tests/control/control.f"; exit 1; }
	@ls $(CONTROL_FILES) > /dev/null
	status=0; timeout $(CHECKS_TIMEOUT) $(SIM_RTL) $(SIM_THREADS) $(call sim_start,control_tb,$*) \
	  $(CELL_MODELS) $(MEMORY_MODELS) $(CONTROL_FILES) $(call sim_top,control_tb) > $(CONTROL_DIR)/$*.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/sim_log.py --log $(CONTROL_DIR)/$*.log --status $$status --pass-line "BENCH PASS" \
	  --allow "$(SIM_START_NOTE)" --allow "done \d+: cell \d+ discard [01]( |$$)"

# the accumulate path unit bench at five seeds, each seed in its own folder
ACCUM_DIR := $(CHECKS_DIR)/accum
ACCUM_SEEDS ?= 1 2 3 4 5
ACCUM_RUNS = $(addprefix accum-seed,$(ACCUM_SEEDS))

.PHONY: $(ACCUM_RUNS)
accum: $(ACCUM_RUNS)

$(ACCUM_RUNS): accum-seed%:
	@mkdir -p $(ACCUM_DIR)/seed_$*
	SEED=$* BUILD_DIR=$(abspath $(ACCUM_DIR)/seed_$*) timeout $(CHECKS_TIMEOUT) sh tests/accum/run.sh \
	  > $(ACCUM_DIR)/seed_$*/run.log 2>&1 || { tail -20 $(ACCUM_DIR)/seed_$*/run.log; echo "accum: seed $* failed"; exit 1; }
	@grep -h "^accum: \|passed, .* failed$$" $(ACCUM_DIR)/seed_$*/run.log | sed 's/^/seed $*: /'

# the top's testbench on the cases in tests/survivors; SURVIVOR_RTL is a folder in place of rtl/
SURVIVOR_RTL ?=

.PHONY: survivor-cases
survivor-cases:
	timeout $(CHECKS_TIMEOUT) $(PYTHON) tests/survivors/run_survivors.py --out $(CHECKS_DIR)/survivors \
	  --threads $(THREADS) $(if $(SURVIVOR_RTL),--rtl $(SURVIVOR_RTL))

# the extra bench of the top's sign-off configuration, each run judged as sign-off judges one
.PHONY: bench-extra
bench-extra:
	timeout $(CHECKS_TIMEOUT) $(PYTHON) tests/run_bench.py --extra signoff/rssi_mapper.toml \
	  --out $(CHECKS_DIR)/bench_extra

# the register counters through rssi_csr, each forced near its top value: the error counters hold at
# 0xFFFFFFFF and FRAMES wraps; COUNTERS_RTL is a folder in place of rtl/
COUNTERS_RTL ?=

.PHONY: counters
counters:
	timeout $(CHECKS_TIMEOUT) $(PYTHON) tests/counters/run_counters.py --out $(CHECKS_DIR)/counters \
	  --threads $(THREADS) $(if $(COUNTERS_RTL),--rtl $(COUNTERS_RTL))

# each level's placed netlist against its RTL, on the layouts that the build holds
equivalence:
	$(MAKE) equiv-rssi_lane
	$(MAKE) equiv-rssi_mapper

# flat timing of the top with each lane's netlist and parasitics, in both modes at the slow and fast corners
FLAT_STA ?= sta -no_init -no_splash -exit -threads $(THREADS)
FLAT_MODES := func shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_SIGNOFF := $(BUILD)/signoff
FLAT_LANE_NETLIST ?= $(FLAT_SIGNOFF)/rssi_lane/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/rssi_mapper/layout/final.v
FLAT_LANE_SPEF ?= $(FLAT_SIGNOFF)/rssi_lane/parasitics/$(1).spef
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/rssi_mapper/parasitics/$(1).spef
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3

# the memories' fast corner is at -55 C, the cells' at -40 C
flat_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach macro,$(ALL_MACROS),$(SRAM_DIR)/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)

flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	rm -f $(CHECKS_DIR)/flat/*.log
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  SDC_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_TOP=rssi_mapper FLAT_SDC=constraints/rssi_mapper.sdc \
	  FLAT_LIBS="$(call flat_libs,$(corner))" FLAT_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)" \
	  FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF,$(corner)) \
	  FLAT_BLOCK_SPEFS="$(foreach lane,$(FLAT_LANES),$(lane) $(call FLAT_LANE_SPEF,$(corner)))" \
	  timeout $(CHECKS_TIMEOUT) $(FLAT_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$(mode)_$(corner).log 2>&1;)) true
	$(PYTHON) scripts/flat_summary.py $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat/$(mode)_$(corner).log))

# each lane port against the lane's budget, on the same flat design, in both modes at the slow and
# fast corners; the flat timing's logs hold only the worst path, so the design is read again
BOUNDARY_GROUPS := in_sync in_* coef_* cfg_* rst_n upd_* stat_* scan_* test_mode

# In shift the reset synchronizer passes rst_core_n straight to the lanes' rst_n, and
# the tester holds it inactive. The top bounds that path by set_max_delay alone and
# checks no hold on it, so no clocked path reaches the lanes' rst_n in shift.
BOUNDARY_UNTIMED := shift:rst_n
BOUNDARY_LANE_SDC ?= constraints/rssi_lane.sdc

boundary:
	@mkdir -p $(CHECKS_DIR)/boundary
	rm -f $(CHECKS_DIR)/boundary/*.log $(CHECKS_DIR)/boundary/*_worst_path.rpt
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  SDC_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_TOP=rssi_mapper FLAT_SDC=constraints/rssi_mapper.sdc \
	  FLAT_LIBS="$(call flat_libs,$(corner))" FLAT_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)" \
	  FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF,$(corner)) \
	  FLAT_BLOCK_SPEFS="$(foreach lane,$(FLAT_LANES),$(lane) $(call FLAT_LANE_SPEF,$(corner)))" \
	  BOUNDARY_LANE_SDC=$(BOUNDARY_LANE_SDC) BOUNDARY_LANES="$(FLAT_LANES)" \
	  BOUNDARY_WORST_PATH=$(CHECKS_DIR)/boundary/$(mode)_$(corner)_worst_path.rpt \
	  timeout $(CHECKS_TIMEOUT) $(FLAT_STA) scripts/boundary_budget.tcl > $(CHECKS_DIR)/boundary/$(mode)_$(corner).log 2>&1;)) true
	$(PYTHON) scripts/boundary_budget.py --groups '$(BOUNDARY_GROUPS)' --untimed '$(BOUNDARY_UNTIMED)' \
	  --out $(CHECKS_DIR)/boundary/summary.tsv \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/boundary/$(mode)_$(corner).log))

# formal jobs with yosys and SymbiYosys (tests/formal/jobs.txt): three mutants of rssi_csr.sv
# that keep its ports under the host rules, the register port's handshake, and three mutants
# that survive the sign-off's mutant run (the lane's history read at a write, the lane's reader
# kept active, the top's early done index); the lane's history jobs read the kit's SRAM model
# under PDK_ROOT; passes only if every job ends with its expected verdict, PASS or FAIL
FORMAL_DIR := $(CHECKS_DIR)/formal
# lane_transform's proof took 230 s on an idle machine and 406 s beside another run, and
# timed out at 300 s in run release_1_7
FORMAL_JOB_TIMEOUT ?= 900
FORMAL_FLAGS ?=

.PHONY: formal
formal:
	timeout $(CHECKS_TIMEOUT) $(PYTHON) tests/formal/run_formal.py --out $(FORMAL_DIR) --threads $(THREADS) \
	  --timeout $(FORMAL_JOB_TIMEOUT) $(FORMAL_FLAGS)

# a lane's static drop adds to the top's at its supply pins
ir-sum:
	$(PYTHON) scripts/ir_sum.py --block $(BUILD)/signoff/rssi_lane/report.json --top $(BUILD)/signoff/rssi_mapper/report.json

FORCE:

# the sign-off's workload power by unit and kind, the top's register groups' load shares on the
# workload, and each clock gate's enabled share against its budget in tests/power/gate_budget.txt;
# POWER_BUILD holds the sign-off and the routed layouts, and POWER_RTL is a folder in place of rtl/
POWER_DIR ?= $(BUILD)/power
POWER_BUILD ?= $(BUILD)
POWER_RTL ?=
# a gate's path under the top, which the harness holds open to see the check fail
POWER_FORCE_GATE ?=
POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(ALL_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
  $(POWER_BUILD)/rssi_lane/views/rssi_lane_typ_1p20V_25C.lib

.PHONY: power-breakdown power-activity power-intent

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --out $(POWER_DIR)/breakdown --liberty $(POWER_LIBS) \
	  --top-power $(POWER_BUILD)/signoff/rssi_mapper/power/instances.tsv \
	  --top-report $(POWER_BUILD)/signoff/rssi_mapper/report.json --top-def $(POWER_BUILD)/rssi_mapper/6_final.def \
	  --lane-power $(POWER_BUILD)/signoff/rssi_lane/power/instances.tsv \
	  --lane-report $(POWER_BUILD)/signoff/rssi_lane/report.json --lane-def $(POWER_BUILD)/rssi_lane/6_final.def

power-activity: power-breakdown
	$(PYTHON) scripts/power_activity.py --out $(POWER_DIR)/activity --threads $(THREADS) \
	  --power $(POWER_DIR)/breakdown/rssi_mapper_instances.tsv $(if $(POWER_RTL),--rtl $(POWER_RTL))

power-intent:
	$(PYTHON) scripts/power_intent.py --budget tests/power/gate_budget.txt --out $(POWER_DIR)/intent \
	  --threads $(THREADS) $(if $(POWER_RTL),--rtl $(POWER_RTL)) $(if $(POWER_FORCE_GATE),--force-gate $(POWER_FORCE_GATE))
