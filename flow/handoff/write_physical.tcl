# Abstract and netlists of one level, from its final layout
set cell $::env(HANDOFF_CELL)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Supply pins
# Where HANDOFF_POWER_LAYERS names layers, each supply's pins become exactly
# its straps on those layers, so the parent connects to the mesh and not to
# the rails or the lower straps that the grid generator also made pins of.
set power_layers [expr {[info exists ::env(HANDOFF_POWER_LAYERS)] ? $::env(HANDOFF_POWER_LAYERS) : ""}]
if {[llength $power_layers]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set term [$block findBTerm [$net getName]]
        if {$term eq "NULL"} {
            set term [odb::dbBTerm_create $net [$net getName]]
            $term setSigType [$net getSigType]
            $term setIoType INOUT
        }
        foreach pin [$term getBPins] {
            odb::dbBPin_destroy $pin
        }
        set straps 0
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $power_layers} {
                    continue
                }
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr straps
            }
        }
        if {!$straps} {
            error "handoff: [$net getName] has no strap on $power_layers"
        }
        puts "[$net getName]: $straps pins on $power_layers"
    }
}
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Physical-only masters: cells with no signal pin (taps, fillers, decaps)
# and the kinds that the LEF marks as spacers, taps or end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        set kind [$master getType]
        if {!$signal || $kind in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $kind]} {
            lappend physical [$master getName]
        }
    }
}
puts "physical-only masters: [llength $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
