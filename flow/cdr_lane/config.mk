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
