# Both modes, each at both corners, so that repairs after the clock tree see
# shift paths too: the top's own scan chains, and test_clk into the partitions.
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1

# Scenes come first, as the constraints measure the tree's arrival in them.
# The first mode named takes the place of the flow's own, with its corners.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode func $::env(TOP_SDC)
read_sdc -mode shift $::env(TOP_SHIFT_SDC)

# Functional clock ports while shifting
# The layout tool's timer checks the clock muxes as clock gates through the
# consensus term that keeps them free of glitches, from pins that carry no
# clock in shift, and hold repair cannot meet that check. Sign-off's timer
# finds no such path, so the cut stands here and not in the constraints.
set_false_path -from [get_ports {core_clk pclk}]

# Hold target while shifting
# A chain's link between two flops of one clock branch shares the whole clock
# path and holds by about 21 ps at the fast corner, just over the repair's hold
# margin of 20 ps, which is there for the estimates of func paths. So that such
# links get no buffer, the repair counts test_clk's hold uncertainty as 0 and
# aims at 12 ps on paths that only shift has. Sign-off keeps the 8 ps of the
# constraints.
set_clock_uncertainty -hold 0 [get_clocks test_clk]

# Input hold target while shifting
# With both corners in one session the timer reads the reference register's
# latency some 8 ps off at the fast corner: the repair saw +1.2 ps at port
# 5's lane input rx0_data[27], where sign-off reads -3.0 ps. So the repair
# aims 15 ps higher at the shift inputs, and sign-off keeps the constraints'
# budget of 0.
set shift_inputs [all_inputs -no_clocks]
foreach port [get_ports {test_mode scan_en p*_tx_clk p*_rx_rst_n p*_tx_rst_n}] {
    set shift_inputs [lsearch -all -inline -not -exact $shift_inputs $port]
}
set_input_delay {*}[at_mean_arrival test_clk] -min -15 $shift_inputs
set_mode func

# The repair's own way with ends that meet the hold margin, where the make
# include names a hook for it
if { [info exists ::env(XBAR_HOLD_REPAIR_TCL)] && $::env(XBAR_HOLD_REPAIR_TCL) ne "" } {
  source $::env(XBAR_HOLD_REPAIR_TCL)
}
