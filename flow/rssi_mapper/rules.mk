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

# once synthesis has been copied in, later calls keep it, or every stage runs again
TOP_SYNTH = results/ihp-sg13g2/rssi_mapper/base/1_2_yosys
top_keep = $(foreach file,$(TOP_SYNTH).v $(TOP_SYNTH).sdc,-o $(file) -o ./$(file))

# a script of OpenROAD commands on a saved stage of the top, lane views included
top_on_stage = STAGE_ODB=$(TOP_RESULTS)/$(2).odb LEVEL_SDC=$(PROJECT_DIR)/constraints/rssi_mapper.sdc \
	LEVEL_LIBS="$(TOP_LIBS)" REPORT_DIR=$(TOP_BUILD)/reports/$(2) TOP_FLOW_DIR=$(PROJECT_DIR)/flow/rssi_mapper \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	ROUTE_ADJUST_METAL2=0.65 ROUTE_ADJUST_METAL3=0.35 ROUTE_ADJUST_UPPER=0.15 \
	$(call run_script,$(1))

.PHONY: place-top cts-top grt-top route-top checks-top image-top early-top-placed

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
	$(PYTHON) scripts/check_top_congestion.py --report $(TOP_BUILD)/reports/3_place/congestion.rpt \
	  --log $(TOP_BUILD)/congestion_3_place.log --floorplan $(TOP_BUILD)/floorplan.json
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
	$(PYTHON) scripts/check_top_congestion.py --report $(TOP_REPORTS)/congestion.rpt \
	  --log $(TOP_LOGS)/5_1_grt.log --floorplan $(TOP_BUILD)/floorplan.json

# detailed route, fill and GDS
route-top:
	$(top_make) $(top_keep) finish
	$(MAKE) def-rssi_mapper DEF_STAGES="5_route 6_final"
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/6_final.gds
	$(MAKE) image-top IMAGE_STAGE=6_final

CHECK_STAGE ?= 3_place
checks-top:
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/$(CHECK_STAGE).def \
	  $(addprefix --lef ,$(TOP_LEFS)) --config flow/rssi_mapper/config.mk --legal
	$(PYTHON) scripts/check_top_scan.py --def $(TOP_BUILD)/$(CHECK_STAGE).def $(addprefix --lef ,$(TOP_LEFS))

IMAGE_STAGE ?= 3_place
image-top:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/$(IMAGE_STAGE).def IMAGE_PNG=$(TOP_BUILD)/$(IMAGE_STAGE).png \
	  IMAGE_LEFS="$(TOP_LEFS)" $(OPENROAD) -gui -exit flow/rssi_mapper/layout_image.tcl > $(TOP_BUILD)/image.log 2>&1
	$(PYTHON) scripts/check_top_image.py --png $(TOP_BUILD)/$(IMAGE_STAGE).png --out doc/images/rssi_mapper.png --max-kb 300

early-top-placed:
	signoff run signoff/rssi_mapper.toml --early $(TOP_BUILD)/3_place.def
