# The top through global placement, on the Makefile's flow_make, def-% and
# run_on_stage. The lane's abstract is read from LANE_VIEWS.

LANE_VIEWS ?= $(BUILD)/rssi_lane/views
TOP_LEFS = $(call lefs,rssi_mapper) $(LANE_VIEWS)/rssi_lane.lef
TOP_RESULTS = $(PROJECT_DIR)/$(call FLOW_RESULTS,rssi_mapper)

.PHONY: place-top checks-top image-top

# the top's own floorplan script, in place of the lanes' pattern rule
$(BUILD)/rssi_mapper/floorplan.mk: $(BUILD)/synth/rssi_mapper/synth.v flow/floorplan_top.py $(LANE_VIEWS)/rssi_lane.lef
	@mkdir -p $(@D)
	$(PYTHON) flow/floorplan_top.py --netlist $< $(addprefix --lef ,$(TOP_LEFS)) --out $(@D)

place-top: $(BUILD)/rssi_mapper/floorplan.mk
	$(call flow_make,rssi_mapper) LANE_VIEWS=$(PROJECT_DIR)/$(LANE_VIEWS) $(TOP_RESULTS)/3_3_place_gp.odb
	$(MAKE) def-rssi_mapper DEF_STAGES="2_2_floorplan_macro 2_floorplan 3_3_place_gp"

checks-top:
	$(PYTHON) scripts/check_top_floorplan.py --def $(BUILD)/rssi_mapper/3_3_place_gp.def \
	  $(addprefix --lef ,$(TOP_LEFS)) --config flow/rssi_mapper/config.mk

image-top:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/rssi_mapper/3_3_place_gp.def IMAGE_PNG=$(BUILD)/rssi_mapper/3_3_place_gp.png \
	  IMAGE_LEFS="$(TOP_LEFS)" $(OPENROAD) -gui -exit flow/rssi_mapper/layout_image.tcl > $(BUILD)/rssi_mapper/image.log 2>&1
