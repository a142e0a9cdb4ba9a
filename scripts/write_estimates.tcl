# Netlist and estimated parasitics of one level's placed database, for flat timing
source [file join [file dirname [info script]] load_level.tcl]

estimate_parasitics -placement -spef_file $::env(REPORT_SPEF_OUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(REPORT_NETLIST_OUT)
