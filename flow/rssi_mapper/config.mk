export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/rssi_mapper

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
export LANE_SLOW_LIB ?= $(LANE_VIEWS)/rssi_lane_slow_1p08V_125C.lib
LANE_FAST_LIB ?= $(LANE_VIEWS)/rssi_lane_fast_1p32V_m40C.lib
LANE_TYP_LIB ?= $(LANE_VIEWS)/rssi_lane_typ_1p20V_25C.lib
LANE_GDS ?= $(PROJECT_DIR)/build/rssi_lane/6_final.gds
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lef/$(m).lef) $(LANE_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(LANE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(LANE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(LANE_TYP_LIB)
export ADDITIONAL_GDS = $(foreach m,$(TOP_MEMORIES),$(SRAM_DIR)/gds/$(m).gds) $(wildcard $(LANE_GDS))
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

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

# scan: the top's flops swap to their scan twins after the floorplan and the
# lanes' chains are wired to ports 0 to 15; the top's own five chains (four on
# clk_core, one on clk_csr) are stitched by location after the first placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_insert.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk_core 4 clk_csr 1
export SCAN_FIRST_CHAIN = 16
export SCAN_ENDS_FREE = 1
# each chain follows a Hilbert curve over its strip: the serpentine's rows ran the
# strip's 1,480 um width, and its hops, 399 mm in all after placement (run top_25),
# added horizontal wire to the crossbar channel that global route overflowed
export SCAN_ORDER = hilbert

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/lane_feeds_keep.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_padding.tcl
export GATE_PAD_DEPTH = 6
export GATE_PAD_SITES = 2

# spare clusters, denser at the register port's core side, the readout and
# the gating sequencer's own registers; the memories have no halo, so the
# receive channel takes clusters too
include $(PROJECT_DIR)/flow/common/spares.mk
export SPARE_PITCH = 220
export SPARE_KEEPOUT = 0
export SPARE_DENSE = ^u_csr\. ^u_readout\. ^u_gate\.(?!u_)

# clock: CLOCK_DISTRIBUTION (the Makefile) names the construction of clk_core.
#   tree      the tree builder builds clk_core from its port, the lanes' clock
#             pins balanced against the insertion delay in their views; the
#             construction of release 1.2 and the default
#   designed  an H-tree trunk along the crossbar channel and every level below
#             its taps built by flow/rssi_mapper/clock_trunk.tcl, balanced
#             after the tree, after global routing and on the routed wires;
#             the tree builder builds clk_csr alone
export CTS_CLUSTER_SIZE = 8
ifeq ($(CLOCK_DISTRIBUTION),designed)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CLOCK_BRANCHES = designed
export CLOCK_RECEIVE_TAPS = 0

# where the gates sit (by their rows of the gate budget table), the trunk's
# cells by node and its wires' rule
export CLOCK_GATE_PLACE = share
export CLOCK_GATE_SHARES = $(PROJECT_DIR)/tests/power/gate_budget.txt
export CLOCK_GATE_NEAR_SHARE = 0.5
export CLOCK_TRUNK_CELLS = root sg13g2_buf_16 0 sg13g2_buf_16 1 sg13g2_buf_16 lane sg13g2_buf_8 2 sg13g2_buf_8 tap sg13g2_buf_8
export CLOCK_TRUNK_RULE = spacing

# the repair's slew limit on data nets, as a share of the period
export DATA_SLEW_SHARE = 0.1

# groups of registers behind one gate or gate copy, its leaves, the taps' branches
export CLOCK_GROUP_MAX = 64
export CLOCK_GROUP_SPAN = 1200
export CLOCK_LEAF_SPAN = 250
export CLOCK_TAP_SPAN = 600
export CLOCK_SPAN_ACROSS = 2
export CLOCK_TAP_CELL = sg13g2_buf_8
export CLOCK_BRANCH_CELL = sg13g2_buf_8
export CLOCK_FREE_CELL = sg13g2_buf_2
export CLOCK_LEAF_CELL = sg13g2_buf_4
export CLOCK_WIDE_SPAN = 120
export CLOCK_WIDE_CELL = sg13g2_buf_8

# balance at the slow corner
export CLOCK_BALANCE_TOLERANCE = 0.03
export CLOCK_BALANCE_MAX = 6
export CLOCK_BALANCE_CELL = sg13g2_buf_4
export CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 0.5 sg13g2_dlygate4sd2_1 0.26 sg13g2_dlygate4sd1_1 0.18
export CLOCK_BALANCE_DELAY_MARGIN = 0.1
export CLOCK_LEAF_SLEW = 0.15
else ifeq ($(CLOCK_DISTRIBUTION),tree)
# The tree builder spaces its buffers by the setting only where no gap
# between placed cells is longer. Release 1.4's south band left gaps of
# about 1,000 um, so its tree was built at that spacing (1,851 buffers); the
# spare clusters close them to about 240 um, and the setting of 100 um then
# gave 2,533 buffers in up to 33 levels. The release's spacing is set here.
export CTS_BUF_DISTANCE = 1000

# leaf buffers one size smaller where the edge and arrival at their
# registers allow (slow corner)
export CLOCK_RECOVER_SLEW = 0.15
export CLOCK_RECOVER_SHIFT = 0.03
else
$(error CLOCK_DISTRIBUTION is '$(CLOCK_DISTRIBUTION)': it names tree or designed)
endif

# the SDC is read again once the tree is built, and each memory's clock pin is
# set about 0.4 ns ahead of the registers before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export MEMORY_CLOCK_LEAD = 0.4

# hold is repaired to 0.15 ns on estimated and global-route wires; detailed
# routing took up to 0.07 ns of a 0.1 ns margin into the memories at the fast
# corner (run top_19)
export HOLD_SLACK_MARGIN = 0.15

# global route: layer reserves, the lane antenna diodes, then the lane feeds' sizes
export ROUTE_ADJUST_METAL2 = 0.65
export ROUTE_ADJUST_METAL3 = 0.35
export ROUTE_ADJUST_UPPER = 0.15
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_route_global.tcl

# fill without the platform's decap cells, which break the kit's Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export NUM_CORES = 4
