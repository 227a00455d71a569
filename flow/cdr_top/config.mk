# Top level, with the four lanes and the twelve deskew SRAMs as macros
#
# The Makefile at the repository root gives the netlist, constraints, work
# folder, lane views, Vt flavours and barred cells on the command line.

export DESIGN_NAME = cdr_top
export DESIGN_NICKNAME = cdr_top
export PLATFORM = asap7
FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)

# macros
export ADDITIONAL_LEFS = $(LANE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(SRAM_LIB)

# floorplan, in microns
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_outline.tcl
export TOP_UTILIZATION = 52
export TOP_PLACE_GROWTH = 1.14
export TOP_SIDE_MARGIN = 4
export TOP_LANE_CHANNEL = 6
export TOP_SOUTH_STRIP = 4
export TOP_STRIP_HEIGHT = 30
export TOP_WEST_EDGE = 48
# release 1.2's outline, which the specification's die area holds; the merged
# synthesis of release 1.4 would otherwise grow the west block by a row pair
export TOP_OUTLINE_LOCK = 156.384 88.020
export TOP_SRAM_PIN_CHANNEL = 6
export TOP_SRAM_ROW_WEST = 20
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
# Rows are cut a channel's width beside each macro, so that no row piece (nor
# its taps) is left in the kept-out channels and margins, and a row pair above
# and below, so that no rail runs along a lane's edge.
export MACRO_ROWS_HALO_X = 6.05
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY_LB_ADDON = 0.2
export TNS_END_PERCENT = 100

# the MIMO output registers in fences beside their pins, made before global
# placement and joined by their port buffers before detailed placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_mimo_regions.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_mimo_regions.tcl
export TOP_MIMO_FENCE_DENSITY = 0.55
export TOP_MIMO_PORT_BUFFER = BUFx2_ASAP7_75t_R

# scan chains of the top's own, eleven on clk_core and one on clk_cfg
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
# cells that global placement pushed into the south strip and that the PHY
# side does not hold there go above the lanes, before the scan stitch
export SOUTH_STRIP_TCL = $(FLOW_SCRIPTS)/top_south_strip.tcl
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# spare clusters for metal-only changes (cells in spare_mix.tcl), placed once the chains are stitched
export SPARES_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PLAN = $(FLOW_SCRIPTS)/top_spare_plan.tcl
export SCAN_FIRST_CHAIN = 40
export SCAN_CHAIN_DOMAINS = clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_cfg

# margins for the repairs
# With no setup margin the routed top read -0.2 ps at SS in the final report,
# and at 10 ps a top placed again around new lane views read -19 ps on the
# loop filter's mean, so setup is repaired to 20 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# clock trees
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
# register gates copied among their flops as in the lane, and one gate beside
# each SRAM clock pin, which loads 25 fF
export TOP_GATE_CELL = ICGx5_ASAP7_75t_R
export TOP_GATE_GROUP = 16
export TOP_SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_congestion.tcl
export TOP_FINAL_ROUTE_ITERATIONS = 100

# nets over the lanes and SRAMs, repaired after global route and in the ECO
# to the bound of the specification's floorplan section: slew at SS in ps,
# run in um, and the share of the slew kept in hand at global route in %
export TOP_BLOCK_NETS_TCL = $(FLOW_SCRIPTS)/top_block_nets.tcl
export TOP_BLOCK_NET_REPAIR_TCL = $(FLOW_SCRIPTS)/top_block_net_repair.tcl
export TOP_BLOCK_NET_SLEW = 100
export TOP_BLOCK_NET_RUN = 75
export TOP_BLOCK_NET_MARGIN = 20

# GDS: the lanes' own layout, and none for the SRAMs, whose kit ships no GDS
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*
