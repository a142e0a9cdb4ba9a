# Port partition clock tree, routing and finishing settings

# Clock tree
# Buffers of the first threshold flavour, strongest first; the bound on skew
# comes with the tool's own options.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L $(XBAR_TREE_ARGS)
export PRE_CTS_TCL = $(XBAR_INPUTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XBAR_INPUTS)/post_cts.tcl
export XBAR_SHIFT_SDC = $(XBAR_INPUTS)/shift.sdc
export XBAR_MODES_TCL = $(XBAR_INPUTS)/modes.tcl

# Slew and load repair
# Extraction at sign-off reads slews on the scan enable's inverter tree about
# 15% above the estimates that the repair goes by.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(XBAR_INPUTS)/modes.tcl
