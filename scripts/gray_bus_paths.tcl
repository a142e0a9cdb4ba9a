# Arrival and data-path delay of every bit of the partition's Gray pointer buses, at one corner
source [file join [file dirname [info script]] load_level.tcl]

# Buses: name, destination clock, pointer registers, first synchronizer stage
set buses {}
foreach lane {0 1 2 3} {
    lappend buses [list lane${lane}_write core_clk "g_rx?${lane}?.u_lane.write_pointer*" \
        "u_deskew.g_lane?${lane}?.u_pointer_sync/stage1*/D"]
}
lappend buses [list tx_write tx_clk "u_tx_fifo.write_gray*" "u_tx_fifo.u_write_pointer_sync/stage1*/D"]
lappend buses [list tx_read core_clk "u_tx_fifo.read_gray*" "u_tx_fifo.u_read_pointer_sync/stage1*/D"]

set out [open $::env(REPORT_OUT) w]
report_header $out
puts $out "bus\tclock\tregisters\tbit\tstart\tend\tlatency_ps\tarrival_ps\tdelay_ps"

# One row for each synchronizer bit, from the worst path out of the bus's registers
foreach bus $buses {
    lassign $bus name clock from to
    set registers [get_cells -quiet $from]
    set ends [get_pins -quiet $to]
    if {![llength $registers] || ![llength $ends]} {
        puts $out "$name\t$clock\t[llength $registers]\t-\t-\t-\t-\t-\t-"
        continue
    }
    foreach end $ends {
        set end_name [get_full_name $end]
        regexp {stage1\[([0-9]+)\]} $end_name -> bit
        set path_end [lindex [find_timing_paths -from $registers -to $end -path_delay max] 0]
        if {$path_end eq ""} {
            puts $out "$name\t$clock\t[llength $registers]\t$bit\t-\t$end_name\t-\t-\t-"
            continue
        }
        set start [get_property $path_end startpoint]
        # The bound ignores clock latency, so the path's arrival is the data
        # delay alone, and the launch latency is added for the bit's real arrival.
        set delay [get_property [lindex [get_property $path_end points] end] arrival]
        set latency [latest_arrival [clock_pin_of [get_cells -of_objects $start]]]
        set arrival [expr {$delay + $latency}]
        puts $out [format "%s\t%s\t%d\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $clock [llength $registers] $bit \
            [get_full_name $start] $end_name $latency $arrival $delay]
    }
}
close $out
