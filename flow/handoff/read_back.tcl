# Read-back of one level's hand-off views for the hand-off check
set cell $::env(HANDOFF_CELL)
set out [open $::env(HANDOFF_OUT) w]

# Abstract
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    error "handoff: $::env(HANDOFF_LEF) has no macro $cell"
}
puts $out "lef_size\t[ord::dbu_to_microns [$master getWidth]]\t[ord::dbu_to_microns [$master getHeight]]"
foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $layers} {
                lappend layers [$layer getName]
            }
        }
    }
    puts $out "lef_pin\t[$term getName]\t[string tolower [$term getIoType]]\t[string tolower [$term getSigType]]\t[join [lsort $layers] ,]"
}
set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        lappend obstructed [$layer getName]
    }
}
puts $out "lef_obstructions\t[join [lsort $obstructed] ,]"

# Timing views, each under its own library name
foreach corner {slow typical fast} {
    read_liberty $::env(HANDOFF_LIB_[string toupper $corner])
    set view [get_lib_cells -quiet ${cell}_$corner/$cell]
    if {![llength $view]} {
        error "handoff: the $corner view has no cell ${cell}_$corner/$cell"
    }
    puts $out "lib_cell\t$corner\t[get_full_name $view]\t[llength [get_lib_pins -quiet ${cell}_$corner/$cell/*]]"
}

# Netlist, parasitics and one mode's constraints together, at the slow corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $cell
puts $out "netlist_ports\t[llength [get_ports *]]"
puts $out "netlist_instances\t[llength [get_cells *]]"
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
puts $out "spef_annotation\t[join [split [string trim $annotation] \n] { | }]"
set mode $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Clock pins that carry no clock in this mode
# This timer checks the clock muxes as clock gates from such pins, which hold
# cannot meet and sign-off's timer doesn't find. The layout flow cuts them
# outside the constraints, and so does this read-back.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set idle_clock_pins {}
foreach port [get_ports *clk] {
    if {[get_full_name $port] ni $sources} {
        lappend idle_clock_pins $port
    }
}
if {[llength $idle_clock_pins]} {
    set_false_path -from $idle_clock_pins
}
puts $out "sdc_clocks\t$mode\t[join [lsort [lmap clock [all_clocks] {get_name $clock}]] ,]"
puts $out [format "slack\t%s\t%.1f\t%.1f" $mode [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
