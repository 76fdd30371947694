PROJECT_DIR := $(CURDIR)
BUILD := build
THREADS := 4
PYTHON := python3
OPENROAD := openroad

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# scan flops are swapped in after the floorplan, and the platform's barred cells stay barred
SYNTH_DONT_USE := sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf*
UTILIZATION := 0.54

# a level's sources: its design description once written, else its own files and the wrappers
WRAPPERS := $(wildcard rtl/rssi_sram_*.sv rtl/rssi_clock_gate.sv rtl/rssi_sync.sv rtl/rssi_reset_sync.sv)
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null || echo $(2))

rssi_lane_RTL ?= $(call design_files,rssi_lane,$(wildcard rtl/rssi_lane*.sv) $(WRAPPERS))
rssi_lane_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
rssi_lane_BLACKBOXES :=
rssi_lane_RESETS := rst_n
rssi_lane_CLOCKS := clk_core
rssi_lane_HEIGHT := 808
rssi_lane_KEEPOUT := 10
rssi_lane_MIN_COLUMN := 100

rssi_mapper_RTL ?= $(call design_files,rssi_mapper,$(wildcard rtl/*.sv))
rssi_mapper_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
rssi_mapper_BLACKBOXES := rssi_lane
rssi_mapper_RESETS := rst_core_n rst_csr_n
rssi_mapper_CLOCKS := clk_core clk_csr

slow_libs = $(STDCELL_SLOW_LIB) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
lefs = $(TECH_LEFS) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

DEF_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place
EQUIV_STAGE := 3_place
VIEW_STAGE := 4_cts
EQUIV_BUDGET := 1800

include tools/tools.mk

# the top's floorplan and placement targets
-include flow/rssi_mapper/rules.mk

.PHONY: synth-lane synth-top place-lane cts-lane views-lane checks-lane image-lane early-lane early-top ci-lane ci

synth-lane: $(BUILD)/synth/rssi_lane/synth.v
synth-top: $(BUILD)/synth/rssi_mapper/synth.v

# the lane through detailed placement, with a DEF of each stage, its timing and a trial route
place-lane: $(BUILD)/rssi_lane/floorplan.mk
	$(MAKE) flow-place-rssi_lane
	$(MAKE) def-rssi_lane
	$(call run_on_stage,report_timing,3_place,rssi_lane) > $(BUILD)/rssi_lane/timing.log 2>&1
	grep "^worst slack\|^tns" $(BUILD)/rssi_lane/timing.log
	$(PYTHON) scripts/timing_by_unit.py $(BUILD)/rssi_lane/reports/3_place/endpoints.txt
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(call run_on_stage,congestion,3_place,rssi_lane) > $(BUILD)/rssi_lane/congestion.log 2>&1
	grep "^Total\|GRT-9011\|GRT-9038" $(BUILD)/rssi_lane/congestion.log
	$(MAKE) image-lane

# the lane through the clock tree, for its timing with propagated clocks
cts-lane: $(BUILD)/rssi_lane/floorplan.mk
	$(MAKE) flow-cts-rssi_lane
	$(MAKE) def-rssi_lane DEF_STAGES=4_cts
	CLOCK_TREE_BUILT=1 $(call run_on_stage,report_timing,4_cts,rssi_lane) > $(BUILD)/rssi_lane/timing_cts.log 2>&1
	grep "^worst slack\|^tns" $(BUILD)/rssi_lane/timing_cts.log
	$(PYTHON) scripts/timing_by_unit.py $(BUILD)/rssi_lane/reports/4_cts/endpoints.txt

checks-lane:
	for mode in func shift flow; do \
	  CHECK_MODE=$$mode $(call run_on_stage,flow_checks,3_place,rssi_lane) > $(BUILD)/rssi_lane/flow_checks_$$mode.log 2>&1; \
	  status=$$?; grep "^FAIL\|flow checks" $(BUILD)/rssi_lane/flow_checks_$$mode.log || tail -5 $(BUILD)/rssi_lane/flow_checks_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/rssi_lane/3_place.def \
	  --lef $(call lefs,rssi_lane) --utilization $(UTILIZATION) --chains 4 \
	  --south 'in_*' --max-layer Metal5 --supply-layer TopMetal1 --keepout $(rssi_lane_KEEPOUT) \
	  --macro RM_IHPSG13_1P_512x64_c2_bm_bist:south-west:MX \
	  --macro RM_IHPSG13_2P_256x32_c2_bm_bist:north-west:R0

image-lane:
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/rssi_lane/3_place.def IMAGE=$(BUILD)/rssi_lane/3_place.png \
	  LEFS="$(call lefs,rssi_lane)" $(OPENROAD) -exit -no_init flow/common/image.tcl > $(BUILD)/rssi_lane/image.log 2>&1

# timing views and abstract of the lane for the top, one corner a session; until the lane is
# routed they come from the clock tree stage, with estimated wires. The memories' fast
# corner is at -55 C, the cells' at -40 C.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_VIEWS := $(BUILD)/rssi_lane/views
views-lane:
	mkdir -p $(LANE_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  memories=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  LEVEL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach macro,$(rssi_lane_MACROS),$(SRAM_DIR)/lib/$(macro)_$$memories.lib)" \
	  STAGE_ODB=$(call FLOW_RESULTS,rssi_lane)/$(VIEW_STAGE).odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_lane.sdc \
	  VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS) \
	  $(call run_script,flow/common/write_views.tcl) > $(LANE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	ls $(LANE_VIEWS)/rssi_lane.lef $(LANE_VIEWS)/rssi_lane_*.lib

$(LANE_VIEWS)/rssi_lane.lef:
	$(MAKE) cts-lane
	$(MAKE) views-lane

early-lane:
	signoff run signoff/rssi_lane.toml --early $(BUILD)/rssi_lane/3_place.def

early-top: $(BUILD)/synth/rssi_mapper/synth.v
	signoff run signoff/rssi_mapper.toml --early $<

ci-lane:
	rm -rf $(BUILD)/synth/rssi_lane $(BUILD)/rssi_lane
	$(MAKE) place-lane
	$(MAKE) checks-lane
	$(MAKE) equiv-rssi_lane
	$(MAKE) early-lane

ci: ci-lane early-top
