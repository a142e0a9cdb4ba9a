# Port partition clock tree, routing and finishing settings

# Clock tree
# SLVT buffers, strongest first: at the slow corner the lane trees' cells take most of
# their delay, and rx1's skew came to 82.7 ps with LVT. The bound on skew comes with the
# tool's own options.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL $(XBAR_TREE_ARGS)
export PRE_CTS_TCL = $(XBAR_INPUTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XBAR_INPUTS)/post_cts.tcl
export XBAR_SHIFT_SDC = $(XBAR_INPUTS)/shift.sdc
export XBAR_MODES_TCL = $(XBAR_INPUTS)/modes.tcl

# Slew and load repair
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(XBAR_INPUTS)/modes.tcl
