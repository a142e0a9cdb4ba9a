# Slice top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

set ports {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach port $ports {
    foreach lane {0 1 2 3} {
        create_clock -name p${port}_rx${lane}_clk -period 2000 [get_ports p${port}_rx${lane}_clk]
    }
    create_clock -name p${port}_tx_clk -period 2000 [get_ports p${port}_tx_clk]
}

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks {p*_rx*_clk p*_tx_clk}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode off
# test_mode low selects core_clk, pclk and, in the partitions, the lane clocks.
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

# The register files have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Receive lanes, at the pins
foreach port $ports {
    foreach lane {0 1 2 3} {
        set lane_inputs [get_ports "p${port}_rx${lane}_data* p${port}_rx${lane}_valid"]
        set_input_delay -clock p${port}_rx${lane}_clk -max 800 $lane_inputs
        set_input_delay -clock p${port}_rx${lane}_clk -min 100 $lane_inputs
    }
}

# Transmit lanes, at the pins
foreach port $ports {
    set lane_outputs [get_ports "p${port}_tx*_data* p${port}_tx*_valid"]
    set_output_delay -clock p${port}_tx_clk -max 900 $lane_outputs
    set_output_delay -clock p${port}_tx_clk -min 0 $lane_outputs
}

# APB, from the mean clock arrival at the registers
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_edge [at_mean_arrival pclk]
set_input_delay {*}$apb_edge -max 5500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan ports, unused in this mode
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 444 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 444 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Reset pins
# Asynchronous pins that reach only reset synchronizers, here or in the
# partitions. The bound keeps the domains' views of a reset close together.
# The input delays only give the bounds a start.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n p*_rx_rst_n p*_tx_rst_n}]
set_input_delay 0 -clock pclk [get_ports presetn]

# Core reset into its synchronizer
set reset_sync [get_pins u_core_reset_sync/stage1*/D]
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizer"
set_false_path -hold -from [get_ports core_rst_n] -to $reset_sync -comment "asynchronous reset into its synchronizer"

# APB reset into its synchronizer
set reset_sync [get_pins u_apb_reset_sync/stage1*/D]
set_max_delay 700 -ignore_clock_latency -from [get_ports presetn] -to $reset_sync -comment "asynchronous reset into its synchronizer"
set_false_path -hold -from [get_ports presetn] -to $reset_sync -comment "asynchronous reset into its synchronizer"

# Lane and tx resets into the partitions, which synchronize them
foreach port $ports {
    foreach reset {rx_rst_n tx_rst_n} {
        set reset_pin [get_pins u_port${port}/$reset]
        set_max_delay 700 -ignore_clock_latency -from [get_ports p${port}_$reset] -to $reset_pin -comment "asynchronous reset into the partition"
        set_false_path -hold -from [get_ports p${port}_$reset] -to $reset_pin -comment "asynchronous reset into the partition"
    }
}

# APB request into core_clk
# A four-phase handshake: each level passes a two-flop synchronizer, and the
# bound keeps it within one destination cycle; hold has no meaning between
# unrelated clocks.
set handshake [get_cells u_apb.request*]
set handshake_sync [get_pins u_registers.u_request_sync/stage1*/D]
set_max_delay 700 -ignore_clock_latency -from $handshake -to $handshake_sync -comment "handshake level into a synchronizer"
set_false_path -hold -from $handshake -to $handshake_sync -comment "handshake level into a synchronizer"

# APB acknowledge and core ready into pclk
# The other half of the handshake, bounded alike.
set handshake [get_cells {u_registers.acknowledge* u_registers.ready*}]
set handshake_sync [get_pins {u_apb.u_acknowledge_sync/stage1*/D u_apb.u_ready_sync/stage1*/D}]
set_max_delay 700 -ignore_clock_latency -from $handshake -to $handshake_sync -comment "handshake level into a synchronizer"
set_false_path -hold -from $handshake -to $handshake_sync -comment "handshake level into a synchronizer"

# APB access into core_clk
# Address and write data are held from before request rises until after
# acknowledge falls, so the core side reads them long after they settle.
set access [get_cells {u_apb.address* u_apb.write*}]
set_max_delay 700 -ignore_clock_latency -from $access -to [get_clocks core_clk] -comment "APB access held across the handshake"
set_false_path -hold -from $access -to [get_clocks core_clk] -comment "APB access held across the handshake"

# Read data into pclk
# Held by the core side from before acknowledge rises until request falls.
set read_data [get_cells u_registers.read_data*]
set_max_delay 700 -ignore_clock_latency -from $read_data -to [get_clocks pclk] -comment "read data held across the handshake"
set_false_path -hold -from $read_data -to [get_clocks pclk] -comment "read data held across the handshake"

# Scan lockup flops
# The top's chains pass between core_clk and pclk through lockup flops, which
# exist once the chains are stitched. With scan_en low no flop takes its SI
# input, so the bound only keeps these paths from being timed as synchronous.
foreach lockup [get_cells -quiet scan_lockup_*] {
    set_max_delay 700 -ignore_clock_latency -from $lockup -comment "lockup flop output, unused while scan_en is low"
    set_false_path -hold -from $lockup -comment "lockup flop output, unused while scan_en is low"
}
