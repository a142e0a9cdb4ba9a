# Port partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period 2000 [get_ports rx${lane}_clk]
}
create_clock -name tx_clk -period 2000 [get_ports tx_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {rx*_clk tx_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off
# test_mode low selects the lane and tx clocks at their muxes.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_clk is held low outside scan, so no edge of it passes a clock mux.
set_case_analysis 0 [get_ports test_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Receive lanes, at the pins
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "rx${lane}_data* rx${lane}_valid"]
    set_input_delay -clock rx${lane}_clk -max 800 $lane_inputs
    set_input_delay -clock rx${lane}_clk -min 100 $lane_inputs
}

# Transmit lanes, at the pins
set lane_outputs [get_ports {tx*_data* tx*_valid}]
set_output_delay -clock tx_clk -max 900 $lane_outputs
set_output_delay -clock tx_clk -min 0 $lane_outputs

# Core side
# Half of the cycle on each side of the partition edge, counted from the mean
# clock arrival at the registers.
set core_inputs [get_ports {core_rst_n voq_free* egr_avail egr_valid egr_data* cfg_lc_credits* scan_in*}]
set core_outputs [get_ports {ing_* egr_take stat_* status_* scan_out*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 444 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 444 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Lane FIFO write pointers into core_clk
# Gray code changes one bit a step, so the synchronizer sees the old or the
# new pointer as long as the bits arrive within one core cycle of each other.
# The bound keeps the bus that tight whatever the two clocks' phase, and hold
# has no meaning between unrelated clocks.
foreach lane {0 1 2 3} {
    set pointer [get_cells g_rx?${lane}?.u_lane.write_pointer*]
    set pointer_sync [get_pins u_deskew.g_lane?${lane}?.u_pointer_sync/stage1*/D]
    set_max_delay 700 -ignore_clock_latency -from $pointer -to $pointer_sync -comment "Gray pointer into a synchronizer"
    set_false_path -hold -from $pointer -to $pointer_sync -comment "Gray pointer into a synchronizer"
}

# tx FIFO write pointer into tx_clk
# Gray-coded and synchronized, bounded like the lane pointers.
set pointer [get_cells u_tx_fifo.write_gray*]
set pointer_sync [get_pins u_tx_fifo.u_write_pointer_sync/stage1*/D]
set_max_delay 700 -ignore_clock_latency -from $pointer -to $pointer_sync -comment "Gray pointer into a synchronizer"
set_false_path -hold -from $pointer -to $pointer_sync -comment "Gray pointer into a synchronizer"

# tx FIFO read pointer into core_clk
# Gray-coded and synchronized, bounded like the lane pointers.
set pointer [get_cells u_tx_fifo.read_gray*]
set pointer_sync [get_pins u_tx_fifo.u_read_pointer_sync/stage1*/D]
set_max_delay 700 -ignore_clock_latency -from $pointer -to $pointer_sync -comment "Gray pointer into a synchronizer"
set_false_path -hold -from $pointer -to $pointer_sync -comment "Gray pointer into a synchronizer"

# Lane FIFO entries into core_clk
# The deskew reads an entry only after the pointer that covers it has passed
# both synchronizer flops, so the entry has been still for at least two core
# cycles. The bound keeps the read well inside that, and hold cannot fail.
foreach lane {0 1 2 3} {
    set entries [get_cells g_rx?${lane}?.u_lane.entries*]
    set_max_delay 700 -ignore_clock_latency -from $entries -to [get_clocks core_clk] -comment "FIFO entry read after its pointer is synchronized"
    set_false_path -hold -from $entries -to [get_clocks core_clk] -comment "FIFO entry read after its pointer is synchronized"
}

# tx FIFO words into tx_clk
# A cell is read only after its write pointer has been synchronized into
# tx_clk, and is not written again before the read pointer comes back.
set words [get_cells u_tx_fifo.words*]
set_max_delay 700 -ignore_clock_latency -from $words -to [get_clocks tx_clk] -comment "FIFO word read after its pointer is synchronized"
set_false_path -hold -from $words -to [get_clocks tx_clk] -comment "FIFO word read after its pointer is synchronized"

# Lane and tx reset pins
# Asynchronous pins that reach only reset synchronizers, one in each domain.
# The bound keeps the domains' views of a reset close together. The input
# delay only gives the bound a start, and the hold check is cut with it.
set_input_delay 0 -clock core_clk [get_ports {rx_rst_n tx_rst_n}]
set reset_sync [get_pins {u_rx_reset_core/stage1*/D g_rx?*?.u_rx_reset/stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizers"
set_false_path -hold -from [get_ports rx_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizers"

set reset_sync [get_pins {u_tx_reset_core/stage1*/D u_tx_reset_tx/stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from [get_ports tx_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizers"
set_false_path -hold -from [get_ports tx_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizers"

# Core reset into the lane and tx domains
# core_rst_n is registered once on core_clk (core_reset_n), and the lane and
# tx domains take that flop's output through their own synchronizers.
set core_reset [get_cells core_reset_n*]
set reset_sync [get_pins {g_rx?*?.u_core_reset/stage1*/D u_core_reset_tx/stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from $core_reset -to $reset_sync -comment "core reset into the lane and tx synchronizers"
set_false_path -hold -from $core_reset -to $reset_sync -comment "core reset into the lane and tx synchronizers"

# Scan lockup flops
# The chains pass between clock domains through lockup flops, which exist
# once the chains are stitched. With scan_en low no flop takes its SI input,
# so the bound only keeps these paths from being timed as synchronous.
foreach lockup [get_cells -quiet scan_lockup_*] {
    set_max_delay 700 -ignore_clock_latency -from $lockup -comment "lockup flop output, unused while scan_en is low"
    set_false_path -hold -from $lockup -comment "lockup flop output, unused while scan_en is low"
}
