# Timing view of one level at one corner, from its final layout and parasitics
set cell $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The view's constraints carry no driving cell, because the parent's own
# drivers would otherwise be counted twice in every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Shift arcs
# The view also carries the arcs from test_clk, which reaches every register
# while shifting, so the parent can time scan and lane ports in shift from the
# test_clk that it delivers. In func the parent holds test_clk low.
unset_case_analysis [get_ports {test_mode test_clk}]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_propagated_clock [all_clocks]

# Read again, since the constraints' loads came after the first read
read_spef $::env(HANDOFF_SPEF)

# The parent times its own path to the clock pins
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(HANDOFF_OUT)
