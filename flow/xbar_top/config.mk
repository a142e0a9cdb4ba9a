# Slice top layout settings

export DESIGN_NAME     = xbar_top
export DESIGN_NICKNAME = xbar_top
export PLATFORM        = asap7

# Inputs
export SYNTH_NETLIST_FILES = $(TOP_INPUTS)/xbar_top.v
export SDC_FILE            = $(TOP_INPUTS)/xbar_top.sdc
export TOP_SDC             = $(TOP_INPUTS)/xbar_top.sdc
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_INPUTS)/xbar_port.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TOP_INPUTS)/xbar_port_slow.lib
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# The register file has one typical view, which both corners take.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TOP_INPUTS)/xbar_port_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TOP_INPUTS)/xbar_port_fast.lib
export ADDITIONAL_GDS      = $(TOP_INPUTS)/xbar_port.gds
export GDS_ALLOW_EMPTY     = fake.*

# Floorplan
include $(TOP_INPUTS)/floorplan.mk
export IO_CONSTRAINTS      = $(TOP_INPUTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_INPUTS)/macros.tcl
export TAPCELL_TCL         = $(TOP_INPUTS)/tapcell.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(TOP_INPUTS)/pdn.tcl

# Scan: flops swapped after the floorplan, chains stitched after the clock tree
export XBAR_SCAN_TCL         = $(TOP_INPUTS)/scan.tcl
export POST_FLOORPLAN_TCL    = $(TOP_INPUTS)/post_floorplan.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_INPUTS)/layer_rc.tcl

# Placement
# Every port gets a buffer; the lane ports' buffers stand in the lane strips' rows, between
# the die edge and the partitions' lane pins.
export DONT_BUFFER_PORTS   = 0
export PLACE_DENSITY       = 0.50
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export SKIP_REPORT_METRICS = 1

# Clock tree and repair
export PRE_CTS_TCL            = $(TOP_INPUTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_INPUTS)/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0
export TOP_SHIFT_SDC          = $(TOP_INPUTS)/xbar_top_shift.sdc
export XBAR_MODES_TCL         = $(TOP_INPUTS)/modes.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL   = $(TOP_INPUTS)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL  = $(TOP_INPUTS)/post_detail_route.tcl
