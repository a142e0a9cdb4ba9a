# Clock wires
# The platform takes clock wires at its signal average, while the tree runs on
# M5 at less than half of that resistance.
set_wire_rc -clock -layer M5

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Lane and tx clock muxes under their pins
# Placed with the logic, a mux can stand far from its pin, and the tree
# builder then buffers the wire in front of it, which adds to the insertion
# of the lane input registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock {rx0_clk rx1_clk rx2_clk rx3_clk tx_clk} {
    set bterm [$block findBTerm $clock]
    set mux ""
    foreach iterm [[$bterm getNet] getITerms] {
        set mux [$iterm getInst]
    }
    if {$mux eq ""} {
        error "no clock mux at $clock"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
    $mux setLocation $x [$core yMin]
    $mux setPlacementStatus PLACED
    # The SLVT twin: the mux is the first cell of each lane's clock path
    set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LRS]+$} [[$mux getMaster] getName] _ASAP7_75t_SL]]
    if {$fast eq "NULL"} {
        error "no SLVT twin of [[$mux getMaster] getName]"
    }
    $mux swapMaster $fast
}
