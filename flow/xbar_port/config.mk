# Port partition layout settings

export DESIGN_NAME = xbar_port
export DESIGN_NICKNAME = xbar_port
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(XBAR_INPUTS)/xbar_port.v
export SDC_FILE = $(XBAR_INPUTS)/func.sdc
export XBAR_SDC = $(XBAR_INPUTS)/func.sdc

# Floorplan
-include $(XBAR_INPUTS)/floorplan.mk
export PRE_FLOORPLAN_TCL = $(XBAR_INPUTS)/dont_use.tcl
export FOOTPRINT_TCL = $(XBAR_INPUTS)/pins.tcl
export XBAR_SCAN_TCL = $(XBAR_INPUTS)/scan.tcl
export POST_FLOORPLAN_TCL = $(XBAR_INPUTS)/post_floorplan.tcl
export PDN_TCL = $(XBAR_INPUTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(XBAR_INPUTS)/post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(XBAR_INPUTS)/dont_use.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Repair margins
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Clock tree, routing and finishing, kept apart so that a change there
# restarts the flow at the clock tree and not at the floorplan
-include $(XBAR_INPUTS)/clock_route.mk
