export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rssi_lane
export DESIGN_NICKNAME = rssi_lane

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/rssi_lane.sdc
export LEVEL_SDC = $(SDC_FILE)
export SDC_MODE = flow

# memory views, both corners; LEVEL_MACROS comes from the Makefile
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach macro,$(LEVEL_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(LEVEL_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(LEVEL_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(LEVEL_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(LEVEL_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan, sized from the synthesized cell area by flow/floorplan.py
include $(LEVEL_FLOORPLAN)
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/rssi_lane/macros.tcl
export MACRO_KEEPOUT = $(LEVEL_KEEPOUT)
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/rows.tcl
# pins fixed where release 1.0 placed them (flow/lane_pins.py), so that the
# abstract keeps its interface; with a footprint script the flow places no pin
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/rssi_lane/pins_frozen.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# signals on Metal2 to Metal5, grid on Metal5 and TopMetal1; tracks on the
# cells' grid, and 30% of each routing layer held back in global routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PROJECT_DIR)/flow/rssi_lane/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/rssi_lane/fastroute.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.3
export PDN_TCL = $(PROJECT_DIR)/flow/common/pdn_partition.tcl

# scan: plain flops swap to their scan twins after the floorplan, and four
# chains are stitched by location after the first global placement
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk_core 4

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# spare clusters, denser at the input control and the output stage
include $(PROJECT_DIR)/flow/common/spares.mk
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export SPARE_PITCH = 200
export SPARE_KEEPOUT = $(LEVEL_KEEPOUT)
export SPARE_DENSE = ^u_input\. ^u_output\.

# clock tree: the SDC is read again once the tree is built, so that port budgets
# count from the mean arrival, and the memories' clock pins are set about 0.4 ns
# ahead of their registers before timing repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export MEMORY_CLOCK_LEAD = 0.4
export HOLD_SLACK_MARGIN = 0.1

# routing: antenna repair after global and detailed routing, then fill cells
# alone, since the decap cells break Metal1 spacing (M1.b) beside some cells
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export NUM_CORES = 4
