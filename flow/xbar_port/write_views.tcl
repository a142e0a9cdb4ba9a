# Partition timing view at one corner, and the abstract, from a saved stage
set corner $::env(XBAR_CORNER)
set out $::env(XBAR_OUT)

# One corner a session, so that every arc of the view is this corner's
foreach lib $::env($::env(XBAR_LIB_VAR)) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(XBAR_ODB)

# The view's constraints carry no driving cell, since the top's own drivers
# would otherwise be counted twice in every arc.
set ::clock_tree_built $::env(XBAR_CLOCK_TREE)
read_sdc $::env(XBAR_VIEW_SDC)
# While shifting, the lane and tx registers take test_clk through their clock
# muxes. The view carries those arcs from the test_clk pin as well, so that
# the top times the tx lane outputs and rx lane inputs in shift mode from the
# test_clk that it delivers, as the layout does. In func the top holds
# test_clk low, which leaves these arcs unused there.
unset_case_analysis [get_ports {test_mode test_clk}]
create_clock -name test_clk -period 10000 [get_ports test_clk]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(XBAR_SPEF)] && [file exists $::env(XBAR_SPEF)]} {
    read_spef $::env(XBAR_SPEF)
} else {
    estimate_parasitics -placement
}

# The top times its own path to the clock pins
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xbar_port_$corner -cell_name xbar_port $out/xbar_port_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/xbar_port.lef
}
