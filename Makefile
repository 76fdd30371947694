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
rssi_lane_SCAN_CHAINS := 4
rssi_lane_HEIGHT := 808
rssi_lane_KEEPOUT := 10
rssi_lane_MIN_COLUMN := 100
# the lane's outline, frozen at RTL freeze (run lane_c); later netlists must fit it
rssi_lane_DIE_WIDTH := 1449.6
MAX_UTILIZATION := 0.58

rssi_mapper_RTL ?= $(call design_files,rssi_mapper,$(wildcard rtl/*.sv))
rssi_mapper_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
rssi_mapper_BLACKBOXES := rssi_lane
rssi_mapper_RESETS := rst_core_n rst_csr_n
rssi_mapper_CLOCKS := clk_core clk_csr
rssi_mapper_SCAN_CHAINS := 21

slow_libs = $(STDCELL_SLOW_LIB) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
lefs = $(TECH_LEFS) $(foreach macro,$($(1)_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

DEF_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_floorplan 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place
EQUIV_STAGE := 3_place
VIEW_STAGE := 4_cts
VIEW_PARASITICS := placement
EQUIV_BUDGET := 1800

# stamps of a stage's inputs, rewritten and so dated anew only when their
# contents change; a fresh checkout or a touched file reruns nothing
STAMPS := $(BUILD)/stamps
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# kept, or the next call finds the stamp gone and synthesizes again
.PRECIOUS: $(STAMPS)/synth-%.sha

$(STAMPS)/synth-%.sha: FORCE
	$(call content_stamp,$($*_RTL) constraints/$*.sdc tools/synth.tcl)

LEVEL_FLOW_FILES = $(wildcard flow/common/* flow/$(1)/*) constraints/$(1).sdc
$(STAMPS)/layout-rssi_lane.sha: $(BUILD)/synth/rssi_lane/synth.v FORCE
	$(call content_stamp,$< flow/floorplan.py $(call LEVEL_FLOW_FILES,rssi_lane))

# the construction of the top's clk_core: tree (release 1.2's, the default) or
# designed (flow/rssi_mapper/config.mk); a change of it builds the top again
export CLOCK_DISTRIBUTION ?= tree
$(STAMPS)/clock-distribution.txt: FORCE
	@mkdir -p $(@D)
	@echo $(CLOCK_DISTRIBUTION) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/layout-rssi_mapper.sha: $(BUILD)/synth/rssi_mapper/synth.v $(BUILD)/rssi_lane/6_final.gds $(STAMPS)/clock-distribution.txt FORCE
	$(call content_stamp,$< $(BUILD)/rssi_lane/6_final.def $(LANE_VIEWS)/rssi_lane.lef $(STAMPS)/clock-distribution.txt flow/floorplan_top.py $(call LEVEL_FLOW_FILES,rssi_mapper))

include tools/tools.mk

# the top's floorplan and placement targets, and its metal-only ECO stage
-include flow/rssi_mapper/rules.mk
-include flow/rssi_mapper/eco.mk

.PHONY: synth-lane synth-top place-lane cts-lane views-lane checks-lane image-lane early-lane early-top ci-lane ci ci-rtl-checks
.PHONY: route-lane final-lane gds-lane routed-views-lane routed-image-lane signoff-lane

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
	grep "$(ROUTE_LOG_SUMMARY)" $(BUILD)/rssi_lane/congestion.log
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

# timing views and abstract of the lane for the top, one corner a session; from the clock
# tree stage with estimated wires, or from the routed lane by routed-views-lane. The
# memories' fast corner is at -55 C, the cells' at -40 C.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_VIEWS := $(BUILD)/rssi_lane/views
views-lane:
	mkdir -p $(LANE_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  memories=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  LEVEL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach macro,$(rssi_lane_MACROS),$(SRAM_DIR)/lib/$(macro)_$$memories.lib)" \
	  STAGE_ODB=$(call FLOW_RESULTS,rssi_lane)/$(VIEW_STAGE).odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_lane.sdc \
	  VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS) PARASITICS=$(VIEW_PARASITICS) PARASITICS_DIR=$(BUILD)/rssi_lane/parasitics/views_$$corner \
	  $(call run_script,flow/common/write_views.tcl) > $(LANE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	ls $(LANE_VIEWS)/rssi_lane.lef $(LANE_VIEWS)/rssi_lane_*.lib

$(LANE_VIEWS)/rssi_lane.lef:
	$(MAKE) cts-lane
	$(MAKE) route-lane
	$(MAKE) final-lane
	$(MAKE) routed-views-lane

# the lane routed: global routing with repair and antenna diodes, judged there for
# overflow and slack, then detailed routing and fill cells, with a DEF of each stage
LANE_RESULTS = $(call FLOW_RESULTS,rssi_lane)
LANE_REPORTS = $(BUILD)/rssi_lane/reports/ihp-sg13g2/rssi_lane/base
LANE_LOGS = $(BUILD)/rssi_lane/logs/ihp-sg13g2/rssi_lane/base
route-lane: $(BUILD)/rssi_lane/floorplan.mk
	$(MAKE) flow-grt-rssi_lane
	$(MAKE) def-rssi_lane DEF_STAGES=5_1_grt
	grep "$(ROUTE_LOG_OVERFLOW)" $(LANE_LOGS)/5_1_grt.log | tail -2
	grep "^worst slack\|violation count\|slack (" $(LANE_REPORTS)/5_global_route.rpt
	$(MAKE) flow-route-rssi_lane
	$(MAKE) def-rssi_lane DEF_STAGES="5_2_route 5_3_fillcell"
	grep "Number of violations\|ANT-0002\|Design area" $(LANE_LOGS)/5_2_route.log $(LANE_LOGS)/5_3_fillcell.log | tail -4

# the final database and its DEF, the one that sign-off and the GDS read, and
# the routed timing in each corner from extracted wires
final-lane:
	$(call flow_make,rssi_lane) ./logs/ihp-sg13g2/rssi_lane/base/6_report.log ./results/ihp-sg13g2/rssi_lane/base/6_final.sdc
	cp $(LANE_RESULTS)/6_final.def $(BUILD)/rssi_lane/6_final.def
	for corner in $(VIEW_CORNERS); do \
	  memories=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  LEVEL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach macro,$(rssi_lane_MACROS),$(SRAM_DIR)/lib/$(macro)_$$memories.lib)" \
	  STAGE_ODB=$(LANE_RESULTS)/6_final.odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_lane.sdc CLOCK_TREE_BUILT=1 \
	  PARASITICS=extracted PARASITICS_DIR=$(BUILD)/rssi_lane/parasitics/final_$$corner REPORT_DIR=$(BUILD)/rssi_lane/reports/6_final_$$corner \
	  $(call run_script,flow/common/report_timing.tcl) > $(BUILD)/rssi_lane/timing_final_$$corner.log 2>&1 || exit 1; \
	  echo $$corner; grep "^worst slack\|^tns" $(BUILD)/rssi_lane/timing_final_$$corner.log; \
	done

# the GDS, merged by KLayout from the final DEF with the kit's cells and the
# memories' layouts; the technology file finds its LEFs relative to the DEF's
# folder, so the stream is made beside the flow's DEF and copied, and its vias counted
gds-lane:
	$(call flow_make,rssi_lane) gds
	cp $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds $(BUILD)/rssi_lane/
	$(PYTHON) flow/common/gds_vias.py --gds $(BUILD)/rssi_lane/6_final.gds --def $(BUILD)/rssi_lane/6_final.def

# the lane's abstract and timing views from the routed database, extracted wires,
# one corner a session, for the top
routed-views-lane:
	$(MAKE) views-lane VIEW_STAGE=6_final VIEW_PARASITICS=extracted

# a picture of the routed lane for the documents, in 64 colours to stay small
ROUTED_IMAGE := doc/images/rssi_lane.png
routed-image-lane:
	mkdir -p $(dir $(ROUTED_IMAGE))
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/rssi_lane/6_final.def IMAGE=$(BUILD)/rssi_lane/6_final.png \
	  LEFS="$(call lefs,rssi_lane)" IMAGE_WIDTH=900 $(OPENROAD) -exit -no_init flow/common/image.tcl > $(BUILD)/rssi_lane/image_final.log 2>&1
	magick $(BUILD)/rssi_lane/6_final.png -colors 64 PNG8:$(ROUTED_IMAGE)
	$(PYTHON) -c 'import os,sys; size=os.path.getsize(sys.argv[1]); print(sys.argv[1], size, "bytes"); sys.exit(size >= 300000)' $(ROUTED_IMAGE)

# the whole sign-off of the routed lane, one whole run on the machine at a time
signoff-lane:
	flock /tmp/signoff.lock signoff run signoff/rssi_lane.toml -j $(THREADS)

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

ci: model-tests bench-top bench-lane ci-lane early-top ci-rtl-checks

# the project's own benches and proofs that need no layout: control unit, resets, drain,
# four-state, the formal jobs, the clock gates' enabled shares, the register counters and
# the top's extra runs
ci-rtl-checks:
	$(MAKE) control resets-rtl drain-rtl xcheck-rtl formal power-intent counters bench-extra

include scripts/checks.mk

# hand-off views of both levels, the default goal: GDS, LEF, Liberty, netlist, SPEF and SDC
.DEFAULT_GOAL := all
.PHONY: all handoff views-top signoff model-tests bench-lane bench-top

HANDOFF := $(BUILD)/handoff
all: handoff

$(BUILD)/rssi_lane/6_final.gds: $(STAMPS)/layout-rssi_lane.sha
	$(MAKE) place-lane cts-lane route-lane final-lane gds-lane routed-views-lane

$(BUILD)/rssi_mapper/6_final.gds: $(STAMPS)/layout-rssi_mapper.sha
	$(MAKE) place-top cts-top grt-top route-top final-top gds-top views-top

# the top's abstract and timing views, one corner a session, with the lane's views of that corner
TOP_VIEWS := $(BUILD)/rssi_mapper/views
views-top:
	mkdir -p $(TOP_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  memories=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  LEVEL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach macro,$(rssi_mapper_MACROS),$(SRAM_DIR)/lib/$(macro)_$$memories.lib) $(LANE_VIEWS)/rssi_lane_$$corner.lib" \
	  STAGE_ODB=$(call FLOW_RESULTS,rssi_mapper)/6_final.odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_mapper.sdc \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) PARASITICS=extracted PARASITICS_DIR=$(BUILD)/rssi_mapper/parasitics/views_$$corner \
	  $(call run_script,flow/common/write_views.tcl) > $(TOP_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	ls $(TOP_VIEWS)/rssi_mapper.lef $(TOP_VIEWS)/rssi_mapper_*.lib

handoff: $(BUILD)/rssi_lane/6_final.gds $(BUILD)/rssi_mapper/6_final.gds
	for level in rssi_lane rssi_mapper; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level\_*.lib $(HANDOFF)/$$level/; \
	  cp $(call FLOW_RESULTS,$$level)/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $(BUILD)/$$level/parasitics/views_$$corner/$$level.spef $(HANDOFF)/$$level/$$level\_$$corner.spef || exit 1; \
	  done; \
	  cp constraints/$$level.sdc $(HANDOFF)/$$level/; \
	done
	ls -l $(HANDOFF)/*

# every level from a clean build to GDS with the digests of its DEF and GDS, the whole
# sign-off of each (one at a time), then the project's own checks; a verdict other
# than PASS or OPEN stops it
signoff:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/rssi_lane $(BUILD)/rssi_mapper $(HANDOFF)
	$(MAKE) handoff
	$(MAKE) layout-sums
	flock /tmp/signoff.lock signoff run signoff/rssi_lane.toml -j $(SIGNOFF_JOBS) --record
	flock /tmp/signoff.lock signoff run signoff/rssi_mapper.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) -k checks

# the reference model's own tests
model-tests:
	$(PYTHON) -m pytest -q tests/model

# the testbench, coverage and mutants of each level, each with its own output folder;
# simulation runs don't depend on the thread count, so they take more than the layout
SIGNOFF_JOBS := 8
bench-lane:
	signoff run signoff/rssi_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/bench_rssi_lane
bench-top:
	signoff run signoff/rssi_mapper.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/ci/bench_rssi_mapper
