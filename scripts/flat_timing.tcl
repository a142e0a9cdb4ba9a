# Flat setup and hold of the slice at one corner in one mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set copies {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}

foreach path [concat $::env(FLAT_TOP_NETLIST) $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_SPEF) \
                  $::env(FLAT_PORT_SPEF) $::env(FLAT_TOP_SDC) $::env(FLAT_PORT_SDC)] {
    if {![file readable $path]} {
        error "flat timing: no input at $path"
    }
}

# Netlists and parasitics
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
link_design xbar_top
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PORT_SPEF)
}

# The top's constraints, then the partition's exceptions for each copy. With
# the clock tree in place the port budgets are set against the registers' mean
# clock arrival, which the constraints only measure when told the tree exists.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_TOP_SDC)

# The partition's file is read once, with every object query widened to all
# copies, so that each of its exceptions covers the eight copies at once. Its
# clocks, port delays, loads and derates are the top's business and are
# dropped. A port of the partition becomes the copies' pins, which can only be
# passed through, so -from on such pins becomes -through.
namespace eval partition_sdc {
    variable copies $::copies

    proc moved {patterns} {
        variable copies
        set moved {}
        foreach copy $copies {
            foreach pattern $patterns {
                lappend moved $copy/$pattern
            }
        }
        return $moved
    }
    proc get_cells {args} {
        return [::get_cells {*}[lrange $args 0 end-1] [moved [lindex $args end]]]
    }
    proc get_pins {args} {
        return [::get_pins {*}[lrange $args 0 end-1] [moved [lindex $args end]]]
    }
    proc get_ports {args} {
        return [::get_pins -quiet [moved [lindex $args end]]]
    }
    proc get_clocks {args} {
        variable copies
        set names {}
        foreach name [lindex $args end] {
            if {$name eq "core_clk"} {
                lappend names $name
                continue
            }
            foreach copy $copies {
                lappend names "p[string range $copy end end]_$name"
            }
        }
        return [::get_clocks {*}[lrange $args 0 end-1] $names]
    }
    proc through_pins {arguments} {
        set index [lsearch -exact $arguments -from]
        if {$index >= 0} {
            set first [lindex $arguments $index+1 0]
            if {$first ne "" && ![catch {get_property $first is_hierarchical} hierarchical] && $hierarchical} {
                lset arguments $index -through
            }
        }
        return $arguments
    }
    proc set_max_delay {args} {
        ::set_max_delay {*}[through_pins $args]
    }
    proc set_false_path {args} {
        ::set_false_path {*}[through_pins $args]
    }
    foreach command {source create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                     set_timing_derate set_input_delay set_output_delay} {
        proc $command {args} {}
    }
    proc at_mean_arrival {args} {
        return {}
    }
}
namespace eval partition_sdc [list ::source $::env(FLAT_PORT_SDC)]

# Functional clock ports while shifting
# This timer checks the clock muxes as clock gates from pins that carry no
# clock in shift, which hold cannot meet and sign-off's timer doesn't find.
# The layout flow cuts the same ports in its shift mode, outside the
# constraints, and so does this report.
if {$mode eq "shift"} {
    set_false_path -from [get_ports {core_clk pclk p*_rx*_clk p*_tx_clk}]
}

set clocks ideal
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
    set clocks propagated
}

# Figures
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set instances [llength [get_cells -hierarchical *]]

set report [open $out w]
puts $report "Flat timing of xbar_top in $mode mode at the $corner corner: the top's netlist with the partition's netlist in each of [llength $copies] copies"
puts $report "top: $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF)"
puts $report "partition: $::env(FLAT_PORT_NETLIST), parasitics $::env(FLAT_PORT_SPEF), read under each copy"
puts $report "constraints: $::env(FLAT_TOP_SDC), with the exceptions of $::env(FLAT_PORT_SDC)"
puts $report "parasitics: $::env(FLAT_PARASITICS)"
puts $report "clocks: $clocks"
if {$::env(FLAT_PARASITICS) ne "extracted"} {
    puts $report "No routed results yet: placed netlists with parasitics estimated from placement, so every figure is an estimate."
}
puts $report [format "instances %d" $instances]
puts $report [format "setup worst %.1f ps, total negative %.1f ps" $setup $setup_tns]
puts $report [format "hold worst %.1f ps, total negative %.1f ps" $hold $hold_tns]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $out
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $out

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set qualifier [expr {$::env(FLAT_PARASITICS) eq "extracted" ? "" : " (estimate: placed netlists, estimated parasitics, $clocks clocks)"}]
set summary [format "%s flat timing %s %s: setup %.1f ps, hold %.1f ps%s" $verdict $mode $corner $setup $hold $qualifier]
set report [open $out a]
puts $report ""
puts $report $summary
close $report
puts $summary
if {$verdict ne "PASS"} {
    exit 1
}
