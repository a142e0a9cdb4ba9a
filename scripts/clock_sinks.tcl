# Clock arrival at every register, SRAM and partition clock pin, at one corner
source [file join [file dirname [info script]] load_level.tcl]

set out [open $::env(REPORT_OUT) w]
report_header $out
puts $out "clock\tsource\tkind\tpin\tarrival_ps\tlevels"

foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [join [lmap pin [get_property $clock sources] {get_full_name $pin}] ,]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set kind register
        if {$master eq "xbar_port"} {
            set kind partition
        } elseif {[string match fake* $master]} {
            set kind sram
        }

        # Latest arrival, and the buffers and inverters that the clock passes
        set arrival -
        set levels -
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
            if {$path eq "NULL" || $path eq ""} {
                continue
            }
            set arrival [format %.1f [get_property $path arrival]]
            set levels 0
            foreach point [$path pins] {
                set driver [get_cells -quiet -of_objects $point]
                if {$driver ne "" && [get_property $point direction] eq "output" &&
                    [regexp {^(BUF|INV|CKINV|HB|CLKBUF)} [get_property $driver ref_name]]} {
                    incr levels
                }
            }
        }
        puts $out "$name\t$source\t$kind\t[get_full_name $pin]\t$arrival\t$levels"
    }
}
close $out
