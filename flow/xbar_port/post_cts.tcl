# Lane input registers on the first level of their clock
# RX data is held only 100 ps after rx_clk at the pin, so each lane's input
# registers get a clock buffer of their own beside them, fed straight from
# the lane clock mux. The tree's own branches that served them are removed.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
# driver_of comes from pre_cts.tcl

proc is_clock_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

foreach lane {0 1 2 3} {
    # Names keep the escaped brackets of the netlist
    set pattern [format {^g_rx\\?\[%d\\?\]\.u_lane\.(data|valid)_q} $lane]
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} {
        error "no input registers found for rx$lane"
    }

    # Root net behind the tree's buffers
    set root [[[lindex $registers 0] findITerm CLK] getNet]
    set levels 0
    while {[set driver [driver_of $root]] ne "" && [is_clock_buffer [$driver getInst]]} {
        set root [[[$driver getInst] findITerm A] getNet]
        incr levels
    }

    set x 0
    set y 0
    foreach inst $registers {
        lassign [$inst getLocation] register_x register_y
        incr x $register_x
        incr y $register_y
    }
    set count [llength $registers]
    set buffer [odb::dbInst_create $block $buffer_master "rx${lane}_input_clock_buffer"]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "rx${lane}_input_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net

    set old_nets {}
    foreach inst $registers {
        set pin [$inst findITerm CLK]
        set old [$pin getNet]
        if {$old ni $old_nets} {
            lappend old_nets $old
        }
        $pin disconnect
        $pin connect $net
    }

    # Tree buffers left without loads
    set removed 0
    while {[llength $old_nets]} {
        set old [lindex $old_nets 0]
        set old_nets [lrange $old_nets 1 end]
        if {$old eq $root || [llength [$old getITerms]] > 1 || [llength [$old getBTerms]]} {
            continue
        }
        set driver [driver_of $old]
        if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        lappend old_nets $input
        incr removed
    }
    utl::info FLW 906 "rx$lane: $count input registers, $levels levels below [$root getName] before, now on [$buffer getName]; $removed tree buffers removed."
}

# Test clock buffer
# While shifting, the lane and tx trees hang off test_clk, which the tree
# builder never sees, as it is held low in func. One buffer amid the muxes
# keeps their arrival close to that of the core tree. It sits on a constant
# net in func, so it is kept from removal.
set net [[$block findBTerm test_clk] getNet]
set loads [$net getITerms]
set x 0
foreach iterm $loads {
    incr x [lindex [[$iterm getInst] getLocation] 0]
}
set buffer [odb::dbInst_create $block $buffer_master test_clock_buffer]
$buffer setLocation [expr {$x / [llength $loads]}] [expr {[[$block getCoreArea] yMin] + 2 * 270}]
$buffer setPlacementStatus PLACED
set test_clock [odb::dbNet_create $block test_clock]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $test_clock
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $test_clock
$buffer setDoNotTouch 1

# Scan chains
# They are stitched once every flop hangs on its leaf of the tree, so that each
# chain keeps the flops of one clock branch together.
source $::env(XBAR_SCAN_TCL)
scan::stitch 2 core_clk DFFLQNx1_ASAP7_75t_L

global_connect
detailed_placement

# Repair in both modes
source $::env(XBAR_MODES_TCL)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
