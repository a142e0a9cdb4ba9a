# Port partition, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# While shifting, every clock root of the slice is test_clk: the top hands it
# to the core_clk pin, and the lane and tx muxes here take it from test_clk.
create_clock -name test_clk -period 10000 [get_ports {test_clk core_clk}]

set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Shift mode on
# test_mode high selects test_clk at the lane and tx clock muxes.
set_case_analysis 1 [get_ports test_mode]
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

# Ports
# A third of the shift cycle outside the partition, from the mean clock
# arrival at the registers.
set shift_inputs [all_inputs -no_clocks]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports test_mode]]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports scan_en]]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports rx_rst_n]]
set shift_inputs [lsearch -all -inline -not -exact $shift_inputs [get_ports tx_rst_n]]
set shift_outputs [all_outputs]
set shift_edge [at_mean_arrival test_clk]
set_input_delay {*}$shift_edge -max 3000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 3000 $shift_outputs
set_output_delay {*}$shift_edge -min 0 $shift_outputs

# Crossings while shifting
# The func crossings (Gray pointers into their synchronizers, FIFO entries and
# words read across, resets into their synchronizers) also run here, between
# registers on the core_clk pin and registers on the test_clk pin. The top
# feeds the two pins through trunks that share no buffer, and the timer's
# on-chip variation on both trunks is more than these paths hold. With
# scan_en high every scan flop takes SI, so no D input is captured while
# shifting, and the hold check on D is cut as in func. Chain links stay timed.
set_false_path -hold -from [get_cells g_rx*.u_lane.write_pointer*] -to [get_pins u_deskew.g_lane*.u_pointer_sync/stage1*/D] \
    -comment "Gray pointer into a synchronizer, D unused while scan_en is high"
set_false_path -hold -from [get_cells u_tx_fifo.write_gray*] -to [get_pins u_tx_fifo.u_write_pointer_sync/stage1*/D] \
    -comment "Gray pointer into a synchronizer, D unused while scan_en is high"
set_false_path -hold -from [get_cells u_tx_fifo.read_gray*] -to [get_pins u_tx_fifo.u_read_pointer_sync/stage1*/D] \
    -comment "Gray pointer into a synchronizer, D unused while scan_en is high"
set data_pins [get_pins */D]
set_false_path -hold -from [get_cells g_rx*.u_lane.entries*] -to $data_pins \
    -comment "FIFO entry read across, D unused while scan_en is high"
set_false_path -hold -from [get_cells u_tx_fifo.words*] -to $data_pins \
    -comment "FIFO word read across, D unused while scan_en is high"
# The lane and tx reset pins are asynchronous and held while shifting, so
# they keep func's budget and bound, and their hold check is cut as in func.
set_input_delay 0 -clock test_clk [get_ports {rx_rst_n tx_rst_n}]
set reset_sync [get_pins {u_rx_reset_core/stage1*/D g_rx*.u_rx_reset/stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizers"
set_false_path -hold -from [get_ports rx_rst_n] -to $reset_sync \
    -comment "asynchronous reset into its synchronizers, D unused while scan_en is high"
set reset_sync [get_pins {u_tx_reset_core/stage1*/D u_tx_reset_tx/stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_ports tx_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizers"
set_false_path -hold -from [get_ports tx_rst_n] -to $reset_sync \
    -comment "asynchronous reset into its synchronizers, D unused while scan_en is high"
set_false_path -hold -from [get_cells core_reset_n*] -to [get_pins {g_rx*.u_core_reset/stage1*/D u_core_reset_tx/stage1*/D}] \
    -comment "core reset into the lane and tx synchronizers, D unused while scan_en is high"
