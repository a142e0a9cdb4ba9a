# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Even out the tree, by the router's own step where the make include names one
if { [info exists ::env(XBAR_TREE_REPAIR_TCL)] && $::env(XBAR_TREE_REPAIR_TCL) ne "" } {
  source $::env(XBAR_TREE_REPAIR_TCL)
  estimate_parasitics -placement
}

# SRAM clock pins
# The plan taps the SRAMs about 50 ps ahead of the registers, which covers their 50 ps
# of hold and gives the read path that much more. Each column's tap feeds a root of
# its own for the eight SRAMs nearest to it, ahead of the register roots, and each
# SRAM's two clock pins (25 fF each) get a driver of their own fed from that root.
# Taps chosen from the register tree came on average only 20 ps ahead (run
# xbar_top_final_gates), since near some SRAMs the tree has only late buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set driver_master [$db findMaster BUFx12f_ASAP7_75t_L]
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set sram_roots {}
foreach inst [$block getInsts] {
  if { [regexp {^core_clk_column[0-9]+$} [$inst getName]] } {
    lassign [$inst getLocation] x y
    set index [llength $sram_roots]
    set root [odb::dbInst_create $block $root_master core_clk_srams$index]
    set net [odb::dbNet_create $block core_clk_srams${index}_out]
    $net setSigType CLOCK
    [$root findITerm A] connect [[$inst findITerm Y] getNet]
    [$root findITerm Y] connect $net
    $root setLocation [expr { $x + [ord::microns_to_dbu 6.0] }] [expr { $y - [ord::microns_to_dbu 1.08] }]
    $root setPlacementStatus PLACED
    $root setDoNotTouch 1
    lappend sram_roots [list $x $net]
  }
}
if { [llength $sram_roots] != 4 } {
  utl::error FLW 3 "expected four column taps for the SRAM roots, found [llength $sram_roots]"
}

array unset sram_pins
foreach iterm $::sram_clock_pins {
  lappend sram_pins([[$iterm getInst] getName]) $iterm
}
foreach name [lsort [array names sram_pins]] {
  set px 0
  set py 0
  foreach iterm $sram_pins($name) {
    lassign [$iterm getAvgXY] found x y
    set px [expr { $px + $x / [llength $sram_pins($name)] }]
    set py [expr { $py + $y / [llength $sram_pins($name)] }]
  }
  set nearest ""
  foreach root $sram_roots {
    if { $nearest eq "" || abs([lindex $root 0] - $px) < abs([lindex $nearest 0] - $px) } {
      set nearest $root
    }
  }
  set driver [odb::dbInst_create $block $driver_master core_clk_$name]
  set net [odb::dbNet_create $block core_clk_${name}_out]
  $net setSigType CLOCK
  [$driver findITerm A] connect [lindex $nearest 1]
  [$driver findITerm Y] connect $net
  foreach iterm $sram_pins($name) {
    $iterm connect $net
  }
  # Beside the SRAM row's edge nearest the pins, out of the pair's channel: there the
  # rails are cut to the channel's width, and one driver's current alone dropped VSS by
  # 8.7 mV in its row (top sign-off run 3).
  set box [[$block findInst $name] getBBox]
  set clearance [ord::microns_to_dbu 2.7]
  if { [$box yMax] - $py < $py - [$box yMin] } {
    set driver_y [expr { [$box yMax] + $clearance }]
  } else {
    set driver_y [expr { [$box yMin] - $clearance - [[$driver getMaster] getHeight] }]
  }
  $driver setLocation [expr { int($px) }] $driver_y
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
}
# Scan chains
# The top's chains take scan bits 16 to 19, after the partitions' bits 0 to 15.
# They are stitched once every flop hangs on its clock gate or leaf, so that each
# chain keeps the flops of one clock branch together. core_clk's flops are the
# home domain, named by the test mux output behind the trunk.
source $::env(XBAR_SCAN_TCL)
set home [scan::clock_root [[[$block findInst u_port0] findITerm core_clk] getNet]]
scan::stitch 4 [$home getName] DFFLQNx1_ASAP7_75t_L 16 1

detailed_placement

# Clock buffers on the rails' open ends
# A row beside an SRAM ends at its halo, and the rails of such a row past its last VSS
# strap are fed from one side only. In a pair's channel one strap serves the whole
# 8.6 um width. A clock buffer switches every cycle, and two leaf buffers 5 um past the
# channel's strap dropped VSS by 16 mV, 2.28% (top sign-off run 6). Each clock buffer
# on such an open end, more than 1 um from the strap, moves onto the strap, and the
# legalizer then finds it a site. Clock gates stay where the tree put them. This runs
# on legal rows, since the SRAM drivers above take theirs only from the legalizer.
set straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" } {
      lappend straps [list [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }] [$sbox yMin] [$sbox yMax]]
    }
  }
}
array unset row_spans
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
set reach [ord::microns_to_dbu 1.0]
set moved 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock_cell 1
    }
  }
  if { !$clock_cell } {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set span ""
  if { [info exists row_spans($y)] } {
    foreach candidate $row_spans($y) {
      if { $centre >= [lindex $candidate 0] && $centre <= [lindex $candidate 1] } {
        set span $candidate
      }
    }
  }
  if { $span eq "" } {
    utl::warn FLW 5 "clock cell [$inst getName] stands on no row"
    continue
  }
  set left ""
  set right ""
  foreach strap $straps {
    lassign $strap x y0 y1
    if { $y0 > $y || $y1 < [$box yMax] || $x < [lindex $span 0] || $x > [lindex $span 1] } {
      continue
    }
    if { $x <= $centre && ($left eq "" || $x > $left) } { set left $x }
    if { $x >= $centre && ($right eq "" || $x < $right) } { set right $x }
  }
  if { $left ne "" && $right ne "" } {
    continue
  }
  if { $left eq "" && $right eq "" } {
    utl::warn FLW 4 "no VSS strap crosses the row of clock cell [$inst getName]"
    continue
  }
  set strap [expr { $left ne "" ? $left : $right }]
  if { abs($centre - $strap) > $reach } {
    $inst setLocation [expr { $strap - ([$box xMax] - [$box xMin]) / 2 }] $y
    incr moved
  }
}
puts "Clock buffers moved onto the VSS strap of an open rail end: $moved"
detailed_placement
estimate_parasitics -placement

# The SRAMs' lead on the registers, as the estimates give it
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] > 0 && [lsearch [lmap clock $clocks { get_property $clock name }] core_clk] >= 0 } {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
}
set mean [expr { $sum / $count }]
set earliest 1e9
set latest -1e9
foreach name [array names sram_pins] {
  foreach iterm $sram_pins($name) {
    set arrival [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]
    set earliest [expr { min($earliest, $arrival) }]
    set latest [expr { max($latest, $arrival) }]
  }
}
puts [format "SRAM clock pins: %.1f to %.1f ps, %.1f to %.1f ps ahead of the mean of %d registers (%.1f ps)" \
  $earliest $latest [expr { $mean - $latest }] [expr { $mean - $earliest }] $count $mean]

# Repair in both modes
source $::env(XBAR_MODES_TCL)
estimate_parasitics -placement

# Hold gets a margin only behind the tree. Under ideal clocks a margin buffered every
# short path (11,700 buffers at placement). Setup gets one for sign-off's extraction.
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 50
repair_timing_helper
detailed_placement
