# Clock arrival at every register, SRAM and partition clock pin, at one corner
source [file join [file dirname [info script]] load_level.tcl]

set out [open $::env(REPORT_OUT) w]
report_header $out
puts $out "clock\tsource\tkind\tpin\tarrival_ps\tlevels"

# Clock pins of the partitions
# Each is listed under the clock that reaches it. all_registers can't be used
# for them: it gives every clock pin of a partition for each of its clocks, and
# none for the lane clocks, which time only inputs in the partition's view.
set partition_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == xbar_port" *] -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_clock]} {
        lappend partition_pins $pin
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set source_pins [lmap pin [get_property $clock sources] {get_full_name $pin}]
    set source [join $source_pins ,]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "xbar_port"} {
            lappend pins $pin
        }
    }
    foreach pin $partition_pins {
        if {$name in [lmap other [get_property $pin clocks] {get_name $other}]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        puts $out "$name\t$source\tregister\t-\t-\t-"
        continue
    }

    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set kind register
        if {$master eq "xbar_port"} {
            set kind partition
        } elseif {[string match fake* $master]} {
            set kind sram
        }

        # Latest arrival from one of the clock's own sources, and the buffers
        # and inverters that the clock passes. A port that is data in this mode
        # can also reach the pin through a clock mux (core_clk while shifting),
        # and its arrivals are no clock's.
        set arrival -
        set levels -
        set label $name
        foreach vertex [$pin vertices] {
            set iterator [$vertex path_iterator rise max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set points [$path pins]
                set start [get_full_name [lindex $points end]]
                if {$start ni $source_pins || ($arrival ne "-" && [get_property $path arrival] <= $arrival)} {
                    continue
                }
                set arrival [format %.1f [get_property $path arrival]]
                # A clock with several sources (test_clk in the partition
                # while shifting) is listed under the source that reaches the sink.
                if {[llength $source_pins] > 1} {
                    set label $name@$start
                }
                set levels 0
                foreach point $points {
                    set driver [get_cells -quiet -of_objects $point]
                    if {$driver ne "" && [get_property $point direction] eq "output" &&
                        [regexp {^(BUF|INV|CKINV|HB|CLKBUF)} [get_property $driver ref_name]]} {
                        incr levels
                    }
                }
            }
            $iterator finish
        }
        puts $out "$label\t$source\t$kind\t[get_full_name $pin]\t$arrival\t$levels"
    }
}

# Partition clock pins that no clock reaches, unless held constant (test_clk
# outside shift)
foreach pin $partition_pins {
    if {![llength [get_property $pin clocks]] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        puts $out "-\t-\tpartition\t[get_full_name $pin]\t-\t-"
    }
}
close $out
