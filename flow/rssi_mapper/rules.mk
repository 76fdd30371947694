# The top through placement, clock tree and routing, on the Makefile's
# flow_make, def-% and run_script. The lane's abstract and timing views are
# read from LANE_VIEWS.

LANE_VIEWS ?= $(BUILD)/rssi_lane/views
TOP_LEFS = $(call lefs,rssi_mapper) $(LANE_VIEWS)/rssi_lane.lef
TOP_LIBS = $(call slow_libs,rssi_mapper) $(LANE_VIEWS)/rssi_lane_slow_1p08V_125C.lib
TOP_RESULTS = $(PROJECT_DIR)/$(call FLOW_RESULTS,rssi_mapper)
TOP_BUILD = $(BUILD)/rssi_mapper
TOP_REPORTS = $(TOP_BUILD)/reports/ihp-sg13g2/rssi_mapper/base
TOP_LOGS = $(TOP_BUILD)/logs/ihp-sg13g2/rssi_mapper/base
top_make = $(call flow_make,rssi_mapper) LANE_VIEWS=$(PROJECT_DIR)/$(LANE_VIEWS)

# overflow that detailed routing cleared in runs top_8 (511 tracks over the
# reserves, 8 gcell edges short of tracks), top_12 (269 and 8), top_14
# (996 and 1,229 in two passes, none short, at most 0.1% of the die over what
# detailed routing fills), top_15 (2,107, none short, 0.1%) and top_24 (2,492,
# none short, 0.2%): tracks over the reserves on edges that keep free tracks route
top_congestion = $(PYTHON) scripts/check_top_congestion.py --floorplan $(TOP_BUILD)/floorplan.json \
	--max-overflow 2500 --max-short-edges 10 --max-full-pct 0.2

# once synthesis has been copied in, later calls keep it, or every stage runs again
TOP_SYNTH = results/ihp-sg13g2/rssi_mapper/base/1_2_yosys
top_keep = $(foreach file,$(TOP_SYNTH).v $(TOP_SYNTH).sdc,-o $(file) -o ./$(file))

# a script of OpenROAD commands on a saved stage of the top, lane views included
top_on_stage = STAGE_ODB=$(TOP_RESULTS)/$(2).odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_mapper.sdc \
	LEVEL_LIBS="$(TOP_LIBS)" REPORT_DIR=$(TOP_BUILD)/reports/$(2) TOP_FLOW_DIR=$(PROJECT_DIR)/flow/rssi_mapper \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	ROUTE_ADJUST_METAL2=0.65 ROUTE_ADJUST_METAL3=0.35 ROUTE_ADJUST_UPPER=0.15 \
	$(call run_script,$(1))

.PHONY: place-top cts-top grt-top route-passes-top route-top eco-top final-top gds-top routed-image-top checks-top image-top early-top-placed clock-tree-top

# the top's own floorplan script, in place of the lanes' pattern rule
$(TOP_BUILD)/floorplan.mk: $(BUILD)/synth/rssi_mapper/synth.v flow/floorplan_top.py $(LANE_VIEWS)/rssi_lane.lef
	@mkdir -p $(@D)
	$(PYTHON) flow/floorplan_top.py --netlist $< $(addprefix --lef ,$(TOP_LEFS)) --out $(@D)

# placement, with its timing by unit, a trial global route and a picture
place-top: $(TOP_BUILD)/floorplan.mk
	$(top_make) place
	$(MAKE) def-rssi_mapper DEF_STAGES="2_floorplan 3_3_place_gp 3_place"
	$(call top_on_stage,flow/common/report_timing.tcl,3_4_place_resized) > $(TOP_BUILD)/timing_3_4_place_resized.log 2>&1
	grep "^worst slack\|^tns" $(TOP_BUILD)/timing_3_4_place_resized.log
	$(call top_on_stage,flow/common/report_timing.tcl,3_place) > $(TOP_BUILD)/timing_3_place.log 2>&1
	grep "^worst slack\|^tns" $(TOP_BUILD)/timing_3_place.log
	$(PYTHON) scripts/timing_by_unit.py $(TOP_BUILD)/reports/3_place/endpoints.txt
	$(call top_on_stage,flow/rssi_mapper/congestion.tcl,3_place) > $(TOP_BUILD)/congestion_3_place.log 2>&1
	$(top_congestion) --report $(TOP_BUILD)/reports/3_place/congestion.rpt --log $(TOP_BUILD)/congestion_3_place.log
	$(MAKE) image-top IMAGE_STAGE=3_place

# clock tree, with propagated clocks
cts-top:
	$(top_make) $(top_keep) cts
	$(MAKE) def-rssi_mapper DEF_STAGES=4_cts
	CLOCK_TREE_BUILT=1 $(call top_on_stage,flow/common/report_timing.tcl,4_cts) > $(TOP_BUILD)/timing_4_cts.log 2>&1
	grep "^worst slack\|^tns" $(TOP_BUILD)/timing_4_cts.log
	$(PYTHON) scripts/timing_by_unit.py $(TOP_BUILD)/reports/4_cts/endpoints.txt

# global route, with the flow's repairs on routed parasitics
grt-top:
	$(top_make) $(top_keep) grt
	$(MAKE) def-rssi_mapper DEF_STAGES=5_1_grt
	$(call top_on_stage,flow/rssi_mapper/report_timing_routed.tcl,5_1_grt) > $(TOP_BUILD)/timing_5_1_grt.log 2>&1
	grep "^worst slack\|^tns" $(TOP_BUILD)/timing_5_1_grt.log
	$(PYTHON) scripts/timing_by_unit.py $(TOP_BUILD)/reports/5_1_grt/endpoints.txt
	$(top_congestion) --report $(TOP_REPORTS)/congestion.rpt --log $(TOP_LOGS)/5_1_grt.log

# the overflow of each pass of the global route by floorplan region, and the
# tracks that clk_core's trunk takes by region and layer, from the guides and
# the routed DEF
route-passes-top:
	$(PYTHON) scripts/route_passes.py --reports $(TOP_REPORTS) --log $(TOP_LOGS)/5_1_grt.log \
	  --floorplan $(TOP_BUILD)/floorplan.json --guides $(TOP_RESULTS)/route.guide --def $(TOP_BUILD)/6_final.def \
	  --lef $(firstword $(TECH_LEFS)) > $(TOP_BUILD)/route_passes.log
	cat $(TOP_BUILD)/route_passes.log

# detailed route and fill cells, with a DEF of each stage, then the repair
# against sign-off's maximum capacitance
route-top:
	$(top_make) $(top_keep) route
	$(MAKE) def-rssi_mapper DEF_STAGES="5_2_route 5_3_fillcell"
	grep "Number of violations\|ANT-0002\|Design area" $(TOP_LOGS)/5_2_route.log $(TOP_LOGS)/5_3_fillcell.log | tail -4
	$(MAKE) eco-top

# setup repair on the routed top, timed on its wires extracted as sign-off
# extracts them (the kit's cut resistances, 1.12 times the capacitance at the
# slow corner); the changed nets are routed again and the result stands in for
# the flow's fill stage, which on this platform only copies the database. On the
# layout of run top_13 this timing read 0.041 ns less slack than sign-off on
# the worst path. The margin of 0.25 ns brings the sign-off's setup slack to
# the specification's 0.254 ns (run top_19: +0.351 ns, against +0.141 ns
# with a margin of 0.05).
ECO_SETUP_MARGIN ?= 0.25
# the capacitance check of the routed ECO reads the extracted loads this many
# times higher, for the difference to sign-off's extraction (run release_1_5: 300.3 fF
# where this extraction read less than the 300 fF limit)
ECO_CAP_SCALE ?= 1.02
# margin repairs after the setup and capacitance rounds, at both corners on
# the extracted wires: hold to this margin at the fast corner, against the
# specification's hold target of +0.056 ns at the top
ECO_HOLD_MARGIN ?= 0.1
# and the top's slack at each lane's rst_n to at least this at the slow
# corner: on the layout of run top_23 a slack of 0.665 ns gave u_lane0 a
# margin of +0.042 ns against the lane's budget (make boundary), whose target
# is +0.066 ns
ECO_RESET_SLACK ?= 0.8
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(rssi_mapper_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
	$(LANE_VIEWS)/rssi_lane_fast_1p32V_m40C.lib
config_value = $(1)="$(shell sed -n 's/^export $(1) = //p' flow/rssi_mapper/config.mk)"
eco-top:
	ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CAP_SCALE=$(ECO_CAP_SCALE) \
	  LANE_SLOW_LIB=$(LANE_VIEWS)/rssi_lane_slow_1p08V_125C.lib $(call config_value,CLOCK_BALANCE_TOLERANCE) \
	  $(call config_value,CLOCK_RECEIVE_TAPS) \
	  $(call top_on_stage,flow/rssi_mapper/eco_timing.tcl,5_route) > $(TOP_BUILD)/eco_top.log 2>&1
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	grep "^eco:\|^worst slack\|^tns\|Number of violations" $(TOP_BUILD)/eco_top.log
	ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CAP_SCALE=$(ECO_CAP_SCALE) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RESET_SLACK=$(ECO_RESET_SLACK) ECO_SLOW_LIBS="$(TOP_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" \
	  $(call top_on_stage,flow/rssi_mapper/eco_margins.tcl,6_1_fill) > $(TOP_BUILD)/eco_margins_top.log 2>&1
	grep "^eco margins:\|^worst slack\|^tns\|Number of violations" $(TOP_BUILD)/eco_margins_top.log

# the final database and its DEF, the one that sign-off and the GDS read, and
# the routed timing in each corner from extracted wires, lane views included
final-top:
	$(top_make) $(top_keep) ./logs/ihp-sg13g2/rssi_mapper/base/6_report.log ./results/ihp-sg13g2/rssi_mapper/base/6_final.sdc
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/6_final.def
	for corner in $(VIEW_CORNERS); do \
	  memories=$$(echo $$corner | sed 's/m40C/m55C/'); \
	  LEVEL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib $(foreach macro,$(rssi_mapper_MACROS),$(SRAM_DIR)/lib/$(macro)_$$memories.lib) $(LANE_VIEWS)/rssi_lane_$$corner.lib" \
	  STAGE_ODB=$(TOP_RESULTS)/6_final.odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_mapper.sdc CLOCK_TREE_BUILT=1 \
	  PARASITICS=extracted PARASITICS_DIR=$(TOP_BUILD)/parasitics/final_$$corner REPORT_DIR=$(TOP_BUILD)/reports/6_final_$$corner \
	  $(call run_script,flow/common/report_timing.tcl) > $(TOP_BUILD)/timing_final_$$corner.log 2>&1 || exit 1; \
	  echo $$corner; grep "^worst slack\|^tns" $(TOP_BUILD)/timing_final_$$corner.log; \
	done

# the GDS, merged by KLayout from the final DEF with the kit's cells, the
# memories' layouts and the lane's routed GDS; the technology file finds its
# LEFs relative to the DEF's folder, so the stream is made beside the flow's
# DEF and copied, and its vias counted
gds-top:
	$(top_make) $(top_keep) gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/
	$(PYTHON) flow/common/gds_vias.py --gds $(TOP_BUILD)/6_final.gds --def $(TOP_BUILD)/6_final.def

# a picture of the routed top for the documents
routed-image-top:
	$(MAKE) image-top IMAGE_STAGE=6_final IMAGE_ROUTED=1 IMAGE_OUT=doc/images/rssi_mapper.png

# the clock tree of a saved stage: buffers, gates and sinks by branch; the
# distribution of clk_core (levels, arrivals at the slow corner, the lanes'
# registers, slew) on the stage's wires, extracted once routed; and the routed
# wire of clk_core's nets by layer from the stage's DEF
TREE_STAGE ?= 6_final
TREE_PARASITICS = $(if $(filter 5_route 6_final,$(TREE_STAGE)),extracted,placement)
clock-tree-top:
	STAGE_ODB=$(TOP_RESULTS)/$(TREE_STAGE).odb CLOCK_PORTS="clk_core clk_csr" \
	  $(call run_script,flow/common/clock_tree.tcl) > $(TOP_BUILD)/clock_tree_$(TREE_STAGE).log 2>&1
	grep "^clock tree" $(TOP_BUILD)/clock_tree_$(TREE_STAGE).log
	PROJECT_DIR=$(PROJECT_DIR) LANE_LIB=$(LANE_VIEWS)/rssi_lane_slow_1p08V_125C.lib \
	  PARASITICS=$(TREE_PARASITICS) PARASITICS_DIR=$(TOP_BUILD)/parasitics/clock_$(TREE_STAGE) \
	  CLOCK_NETS=$(TOP_BUILD)/clock_nets_$(TREE_STAGE).txt CLOCK_ARRIVALS=$(TOP_BUILD)/clock_arrivals_$(TREE_STAGE).txt \
	  $(call top_on_stage,flow/rssi_mapper/clock_report.tcl,$(TREE_STAGE)) > $(TOP_BUILD)/clock_report_$(TREE_STAGE).log 2>&1
	grep "^clock report" $(TOP_BUILD)/clock_report_$(TREE_STAGE).log
	$(PYTHON) scripts/clock_wire.py --def $(TOP_BUILD)/$(TREE_STAGE).def --nets $(TOP_BUILD)/clock_nets_$(TREE_STAGE).txt

CHECK_STAGE ?= 3_place
checks-top:
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/$(CHECK_STAGE).def \
	  $(addprefix --lef ,$(TOP_LEFS)) --config flow/rssi_mapper/config.mk --legal
	$(PYTHON) scripts/check_top_scan.py --def $(TOP_BUILD)/$(CHECK_STAGE).def $(addprefix --lef ,$(TOP_LEFS))

IMAGE_STAGE ?= 3_place
# a picture of a stage in the build folder; the routed one also goes to the documents
IMAGE_OUT ?= $(TOP_BUILD)/$(IMAGE_STAGE)_small.png
image-top:
	QT_QPA_PLATFORM=offscreen IMAGE_ROUTED=$(IMAGE_ROUTED) IMAGE_DEF=$(TOP_BUILD)/$(IMAGE_STAGE).def IMAGE_PNG=$(TOP_BUILD)/$(IMAGE_STAGE).png \
	  IMAGE_LEFS="$(TOP_LEFS)" $(OPENROAD) -gui -exit flow/rssi_mapper/layout_image.tcl > $(TOP_BUILD)/image.log 2>&1
	$(PYTHON) scripts/check_top_image.py --png $(TOP_BUILD)/$(IMAGE_STAGE).png --out $(IMAGE_OUT) --max-kb 300

early-top-placed:
	signoff run signoff/rssi_mapper.toml --early $(TOP_BUILD)/3_place.def
