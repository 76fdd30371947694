TOP_FLOW_DIR = $(PROJECT_DIR)/flow/rssi_mapper

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rssi_mapper
export DESIGN_NICKNAME = rssi_mapper

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rssi_mapper.sdc
export LEVEL_SDC = $(SDC_FILE)
export SDC_MODE = flow

# memories and the lane's abstract
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_MEMORIES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_VIEWS ?= $(PROJECT_DIR)/build/rssi_lane/views
LANE_LEF ?= $(LANE_VIEWS)/rssi_lane.lef
LANE_SLOW_LIB ?= $(LANE_VIEWS)/rssi_lane_slow_1p08V_125C.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/rssi_lane_fast_1p32V_m40C.lib
LANE_TYP_LIB ?= $(LANE_VIEWS)/rssi_lane_typ_1p20V_25C.lib
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lef/$(m).lef) $(LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(LANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(LANE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(LANE_TYP_LIB)
export CORNERS = slow fast

# outline, slots and ports from flow/floorplan_top.py
include $(LEVEL_FLOORPLAN)
export TOP_FLOORPLAN_DIR = $(patsubst %/,%,$(dir $(LEVEL_FLOORPLAN)))

# floorplan, macros, pins and grid
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pin_place.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# the channels are the memories' keep-outs, so no halo around them
export MACRO_PLACE_HALO = 0 0

# signals up to TopMetal1; TopMetal2 carries supply only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.60

# lane antenna diodes, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/lane_antenna.tcl

export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export NUM_CORES = 4
