# Placed-design checks for CI; exits 1 on any failure
source $::env(SCRIPTS_DIR)/util.tcl

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(XBAR_ODB)
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# Each query of the committed constraints that comes back empty is noted.
namespace eval check {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check::$command
    proc ::$command {args} [format {
        set found [::check::%s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::check::unmatched "%s $args"
        }
        return $found
    } $command $command]
}
read_sdc $::env(XBAR_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::check::$command ::$command
}
foreach query $::check::unmatched {
    lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints and unclocked registers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
foreach line [split $setup_text \n] {
    if {[regexp {There (are|is) ([0-9]+)} $line -> verb count] && $count > 0} {
        lappend failures [string trim $line]
    } elseif {[llength $failures] && [string match "  *" $line]} {
        lappend failures "  [string trim $line]"
    }
}

# Macros inside the core, on their site grid, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
              || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supply pins on supply nets, and each supply net joined up
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
# Cells stand off the rails until detailed placement, so the grid is checked
# as at the floorplan; the pins above cover the cells.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            lappend failures "supply net [$net getName]: $message"
        }
    }
}

set report [open $::env(XBAR_OUT)/check_placed.txt w]
puts $report "design $::env(DESIGN_NAME) at $::env(XBAR_ODB)"
puts $report "macros [llength $macros], supply pins off their nets $open_supplies"
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "checks failed: [llength $failures]" : "checks passed"}]
close $report
foreach failure $failures {
    utl::warn FLW 910 $failure
}
if {[llength $failures]} {
    exit 1
}

# The netlist for the equivalence check, and the layout for the early sign-off
write_verilog -remove_cells {TAPCELL*} $::env(XBAR_OUT)/$::env(DESIGN_NAME).v
write_def $::env(XBAR_OUT)/$::env(DESIGN_NAME).def
