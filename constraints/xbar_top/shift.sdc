# Slice top, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# While shifting, test_clk drives every register: through the core_clk and
# pclk muxes here, and through the lane and tx muxes in the partitions, whose
# views carry the lane and tx registers' arcs from their test_clk pins. The
# lane clock ports carry no clock in this mode and are timed as inputs.
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Shift mode on
# test_mode high selects test_clk at every clock mux.
set_case_analysis 1 [get_ports test_mode]
# The tx muxes inside the partitions pass test_clk, so the tx clock ports reach
# no register while shifting. They are held low, so that no arc of the
# partitions' views from their tx_clk pins is timed as a clock or as data.
set_case_analysis 0 [get_ports p*_tx_clk]
# scan_en high puts every scan flop on its SI input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Ports
# A third of the shift cycle outside the slice, from the mean clock arrival
# at the registers. The rx clock pins carry no clock in this mode and are
# timed as inputs.
set shift_inputs [all_inputs -no_clocks]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports test_mode]]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports scan_en]]
foreach port [get_ports {p*_tx_clk p*_rx_rst_n p*_tx_rst_n}] {
    set shift_inputs [lsearch -all -inline -not -exact $shift_inputs $port]
}
# The lane and tx reset pins are asynchronous and held while shifting, and
# keep func's budget, bound and cut hold check, as the partitions' reset pins
# do: they reach only synchronizers, whose scan flops take SI while shifting.
set_input_delay 0 -clock test_clk [get_ports {p*_rx_rst_n p*_tx_rst_n}]
foreach port {0 1 2 3 4 5 6 7} {
    foreach reset {rx_rst_n tx_rst_n} {
        set reset_pin [get_pins u_port${port}/$reset]
        set_max_delay 700 -ignore_clock_latency -from [get_ports p${port}_$reset] -to $reset_pin -comment "asynchronous reset into the partition"
        set_false_path -hold -from [get_ports p${port}_$reset] -to $reset_pin -comment "asynchronous reset into the partition, D unused while scan_en is high"
    }
}
set shift_outputs [all_outputs]
set shift_edge [at_mean_arrival test_clk]
set_input_delay {*}$shift_edge -max 3000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 3000 $shift_outputs
set_output_delay {*}$shift_edge -min 0 $shift_outputs
