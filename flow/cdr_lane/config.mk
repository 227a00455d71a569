# Lane partition, hardened once and placed four times in the top
#
# The Makefile at the repository root gives the netlist, constraints, work
# folder, Vt flavours and barred cells on the command line.

export DESIGN_NAME = cdr_lane
export DESIGN_NICKNAME = cdr_lane
export PLATFORM = asap7
FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))../scripts)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lane_outline.tcl
export LANE_UTILIZATION = 56
export LANE_PLACE_GROWTH = 1.06
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/lane_pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/lane_pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.2
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export SCAN_STITCH_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# spare clusters for metal-only changes (cells in spare_mix.tcl), placed once the chains are stitched
export SPARES_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PLAN = $(FLOW_SCRIPTS)/lane_spare_plan.tcl

# Hold inside the lane reads 4 to 6 ps worse in flat timing than alone, and the
# scan paths between gated entry subtrees are the closest, so hold is repaired
# to 12 ps.
export HOLD_SLACK_MARGIN = 12
# Setup is repaired to 10 ps, as at the top, to keep what the flat design
# takes from the lane's paths to its ports.
export SETUP_SLACK_MARGIN = 10

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lane_cts.tcl
# entry gate copies: cell and flops for each copy
export LANE_GATE_CELL = ICGx5_ASAP7_75t_R
export LANE_GATE_GROUP = 16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_post_cts.tcl

# The top balances its clk_core tree to each lane's pin against this mean
# insertion at the lane's registers (ps, slow corner).
export LANE_CLK_CORE_INSERTION = 105
export LANE_CLK_CORE_TOLERANCE = 15
