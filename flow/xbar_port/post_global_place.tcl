# Lane registers beside their pins
set block [ord::get_db_block]

# The register behind an input port, or in front of an output port, past the
# port buffer
proc port_register {bterm} {
    set net [$bterm getNet]
    set passed {}
    for {set hop 0} {$hop < 3} {incr hop} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                return $inst
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst ni $passed && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend passed $inst
                set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
                set next [[$inst findITerm $pin] getNet]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Lane registers in rows just inside the south edge, under their pins
# RX data is held only 100 ps after rx_clk at the pin, so the input registers
# must sit on the first level of the lane clock, which enters beside them.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach lane {rx0 rx1 rx2 rx3 tx0 tx1 tx2 tx3} {
    set registers {}
    set left 1e12
    set right -1e12
    foreach bterm [$block getBTerms] {
        if {![regexp "^${lane}_(data|valid)" [$bterm getName]]} {
            continue
        }
        set register [port_register $bterm]
        if {$register eq ""} {
            utl::warn FLW 904 "No register at port [$bterm getName]."
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
        lappend registers [list $x $register]
    }
    set x $left
    set y [expr {[$core yMin] + $row_height}]
    foreach item [lsort -integer -index 0 $registers] {
        set register [lindex $item 1]
        set width [[$register getMaster] getWidth]
        if {$x > $right} {
            set x $left
            set y [expr {$y + $row_height}]
        }
        $register setLocation [expr {int($x)}] [expr {int($y)}]
        $register setPlacementStatus PLACED
        set x [expr {$x + $width}]
        incr moved
    }
}
utl::info FLW 905 "Placed $moved lane registers beside their pins."
