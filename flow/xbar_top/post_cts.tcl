# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Even out the tree, by the router's own step where the make include names one
if { [info exists ::env(XBAR_TREE_REPAIR_TCL)] && $::env(XBAR_TREE_REPAIR_TCL) ne "" } {
  source $::env(XBAR_TREE_REPAIR_TCL)
  estimate_parasitics -placement
}

# SRAM clock gates
# The plan taps the SRAMs about 50 ps ahead of the registers, which covers their 50 ps
# of hold and gives the read path that much more. Each column's tap feeds two roots of
# its own, one for the four SRAMs of the band's north row and one for the south row's,
# ahead of the register roots, and each SRAM's two clock gates hang on its row's root,
# one for each clock pin (25 fF). With one root for both rows the north row's gates saw
# 95 ps of clock transition against 65 ps in the south, and their SRAMs came 15 ps
# later (run xbar_top_sram_gates_2).
# Taps chosen from the register tree came on average only 20 ps ahead (run
# xbar_top_final_gates), since near some SRAMs the tree has only late buffers.
set block [ord::get_db_block]
set db [ord::get_db]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
set sram_roots {}
foreach inst [$block getInsts] {
  if { [regexp {^core_clk_column[0-9]+$} [$inst getName]] } {
    lassign [$inst getLocation] x y
    foreach side {south north} offset {-1.08 1.62} {
      set index [llength $sram_roots]
      set root [odb::dbInst_create $block $root_master core_clk_srams$index]
      set net [odb::dbNet_create $block core_clk_srams${index}_out]
      $net setSigType CLOCK
      [$root findITerm A] connect [[$inst findITerm Y] getNet]
      [$root findITerm Y] connect $net
      $root setLocation [expr { $x + [ord::microns_to_dbu 6.0] }] [expr { $y + [ord::microns_to_dbu $offset] }]
      $root setPlacementStatus PLACED
      $root setDoNotTouch 1
      lappend sram_roots [list $x $y $side $net]
    }
  }
}
if { [llength $sram_roots] != 8 } {
  utl::error FLW 3 "expected four column taps for the SRAM roots, found [expr { [llength $sram_roots] / 2 }]"
}

# Each gate stands where release 1.1 had the SRAM's clock driver, so it is sized to
# match that driver's delay: an SLVT ICGx5 into one pin gives about 44 ps at the slow
# corner, against 46 ps for the LVT BUFx12f into two. The DC gates are as fast but take
# 5.8 fF at CLK, and sixteen of them on a root's net slowed its far gates' clock to
# 200 ps of transition and the SRAMs to the registers' mean (run xbar_top_sram_gates_1).
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
array unset sram_pins
array unset sram_gates
set ::sram_gate_names {}
foreach iterm $::sram_gate_pins {
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  foreach sink [$gated getITerms] {
    if { [[[$sink getInst] getMaster] getName] eq "fakeregfile_128x64" } {
      set name [[$sink getInst] getName]
      lappend sram_pins($name) $sink
      lappend sram_gates($name) $gate
    }
  }
}
foreach name [lsort [array names sram_pins]] {
  if { [llength $sram_pins($name)] != 2 || [llength $sram_gates($name)] != 2 } {
    utl::error FLW 10 "SRAM $name: expected two clock pins on two gates"
  }
  set px 0
  set py 0
  foreach iterm $sram_pins($name) {
    lassign [$iterm getAvgXY] found x y
    set px [expr { $px + $x / 2 }]
    set py [expr { $py + $y / 2 }]
  }
  set nearest ""
  foreach root $sram_roots {
    lassign $root root_x root_y side
    if { ($side eq "north") != ($py > $root_y) } {
      continue
    }
    if { $nearest eq "" || abs($root_x - $px) < abs([lindex $nearest 0] - $px) } {
      set nearest $root
    }
  }
  # Beside the SRAM row's edge nearest the pins, out of the pair's channel: there the
  # rails are cut to the channel's width, and one driver's current alone dropped VSS by
  # 8.7 mV in its row (top sign-off run 3).
  set box [[$block findInst $name] getBBox]
  set clearance [ord::microns_to_dbu 2.7]
  set gate_x [expr { int($px) }]
  foreach gate $sram_gates($name) {
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect [lindex $nearest 3]
    if { [$box yMax] - $py < $py - [$box yMin] } {
      set gate_y [expr { [$box yMax] + $clearance }]
    } else {
      set gate_y [expr { [$box yMin] - $clearance - [$gate_master getHeight] }]
    }
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    lappend ::sram_gate_names [$gate getName]
    set gate_x [expr { $gate_x + [$gate_master getWidth] }]
  }
}
# Scan chains
# The top's chains take scan bits 16 to 19, after the partitions' bits 0 to 15.
# They are stitched once every flop hangs on its clock gate or leaf, so that each
# chain keeps the flops of one clock branch together. core_clk's flops are the
# home domain, named by the test mux output behind the trunk.
source $::env(XBAR_SCAN_TCL)
set home [scan::clock_root [[[$block findInst u_port0] findITerm core_clk] getNet]]
scan::stitch 4 [$home getName] DFFLQNx1_ASAP7_75t_L 16 1

# Chain ends by the scan pins
# A chain's flops come in serpentine order, so its first flop may stand at the far end
# of the band from its scan_in pin on the west edge: chain 19 began 490 um away, and its
# scan_in budget in func missed by 25 ps (run xbar_top_sram_gates_2). The flops at a
# chain's ends are also the slice's port registers, whose clock arrivals sign-off holds
# within 44.4 ps of their mean, and chain 16's last flop, on an early leaf, missed that by
# 0.8 ps (sign-off run 11). Each chain's first run of home flops therefore wraps round to
# start at a flop near its scan_in pin, and its last run to end at a flop near its
# scan_out pin, each chosen among flops whose clock comes within 15 ps of the registers'
# mean. Where one run is the whole chain, one cut makes both ends: a folded chain ends
# beside its start, so the old ends join in a short link.
set arrivals {}
set sum 0.0
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
  set arrival [get_property $pin arrival_max_rise]
  if { "core_clk" in $clocks && [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    dict set arrivals [string range [get_full_name $pin] 0 end-4] $arrival
    set sum [expr { $sum + $arrival }]
  }
}
set register_mean [expr { $sum / [dict size $arrivals] }]

proc scan_link {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
         || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]]) } {
      return $iterm
    }
  }
  return ""
}
proc pin_distance {inst port} {
  set box [$port getBBox]
  lassign [$inst getLocation] x y
  return [expr { abs($x - [$box xCenter]) + abs($y - [$box yCenter]) }]
}
proc on_mean {inst arrivals mean} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr { [dict exists $arrivals $name] && abs([dict get $arrivals $name] - $mean) <= 15.0 }]
}
proc reconnect_links {pairs} {
  foreach {iterm net} $pairs {
    $iterm disconnect
    $iterm connect $net
  }
}

for { set bit 16 } { $bit < 20 } { incr bit } {
  set in_port [$block findBTerm "scan_in\[$bit\]"]
  set out_port [$block findBTerm "scan_out\[$bit\]"]

  # Runs of flops on one clock root, in chain order
  set runs {}
  set run {}
  set feeds {}
  set feed [$in_port getNet]
  set link [scan_link $feed]
  while { $link ne "" && [[$link getMTerm] getName] ne "A" } {
    set inst [$link getInst]
    set flop [string equal [[$link getMTerm] getName] SI]
    if { !$flop || ([llength $run] > 0 &&
         [scan::clock_root [[$inst findITerm CLK] getNet]] ne [scan::clock_root [[[lindex $run 0] findITerm CLK] getNet]]) } {
      if { [llength $run] > 0 } {
        lappend runs $run
        set run {}
      }
    }
    if { $flop } {
      if { [llength $run] == 0 } {
        lappend feeds $feed
      }
      lappend run $inst
      set feed [[$inst findITerm QN] getNet]
    } else {
      set feed [[$inst findITerm QN] getNet]
    }
    set link [scan_link $feed]
  }
  if { $link eq "" || [llength $run] == 0 } {
    utl::error FLW 11 "chain $bit: no scan_out buffer at its end"
  }
  lappend runs $run
  set buffer [$link getInst]
  set head_run [lindex $runs 0]
  set tail_run [lindex $runs end]

  if { [llength $runs] == 1 } {
    # One cut: flop r starts the chain and flop r - 1 ends it
    set best ""
    set cut 0
    set count [llength $head_run]
    for { set index 0 } { $index < $count } { incr index } {
      set start [lindex $head_run $index]
      set last [lindex $head_run [expr { ($index + $count - 1) % $count }]]
      if { ![on_mean $start $arrivals $register_mean] || ![on_mean $last $arrivals $register_mean] } {
        continue
      }
      set distance [expr { [pin_distance $start $in_port] + [pin_distance $last $out_port] }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set cut $index
      }
    }
    if { $best eq "" } {
      utl::error FLW 12 "chain $bit: no pair of neighbouring flops near the registers' mean clock"
    }
    if { $cut > 0 } {
      set first [lindex $head_run 0]
      set start [lindex $head_run $cut]
      set last [lindex $head_run [expr { $cut - 1 }]]
      reconnect_links [list [$start findITerm SI] [lindex $feeds 0] \
        [$first findITerm SI] [[[lindex $head_run end] findITerm QN] getNet] \
        $link [[$last findITerm QN] getNet]]
      $buffer setLocation {*}[$last getLocation]
    }
  } else {
    # The first run starts at its flop r, and the last run ends at its flop e
    set best ""
    set cut 0
    for { set index 0 } { $index < [llength $head_run] } { incr index } {
      set start [lindex $head_run $index]
      if { [on_mean $start $arrivals $register_mean] &&
           ($best eq "" || [pin_distance $start $in_port] < $best) } {
        set best [pin_distance $start $in_port]
        set cut $index
      }
    }
    if { $best eq "" } {
      utl::error FLW 12 "chain $bit: no flop near the registers' mean clock in its first run"
    }
    if { $cut > 0 } {
      set start [lindex $head_run $cut]
      set after [scan_link [[[lindex $head_run end] findITerm QN] getNet]]
      reconnect_links [list [$start findITerm SI] [lindex $feeds 0] \
        [[lindex $head_run 0] findITerm SI] [[[lindex $head_run end] findITerm QN] getNet] \
        $after [[[lindex $head_run [expr { $cut - 1 }]] findITerm QN] getNet]]
    }
    set best ""
    set end_index [expr { [llength $tail_run] - 1 }]
    for { set index 0 } { $index < [llength $tail_run] } { incr index } {
      set last [lindex $tail_run $index]
      if { [on_mean $last $arrivals $register_mean] &&
           ($best eq "" || [pin_distance $last $out_port] < $best) } {
        set best [pin_distance $last $out_port]
        set end_index $index
      }
    }
    if { $best eq "" } {
      utl::error FLW 12 "chain $bit: no flop near the registers' mean clock in its last run"
    }
    if { $end_index < [llength $tail_run] - 1 } {
      set last [lindex $tail_run $end_index]
      set next [lindex $tail_run [expr { $end_index + 1 }]]
      reconnect_links [list [$next findITerm SI] [lindex $feeds end] \
        [[lindex $tail_run 0] findITerm SI] [[[lindex $tail_run end] findITerm QN] getNet] \
        $link [[$last findITerm QN] getNet]]
      $buffer setLocation {*}[$last getLocation]
    }
  }
  # Four LVT buffers behind the port buffer hold the chain's output back. Its last flop
  # now stands beside the pin, and flat timing in shift at the fast corner, whose port
  # budgets count from the partitions' later test_clk registers too, found scan_out[17]
  # 12.7 ps early (sign-off run 12), and still 4.9 ps early behind two (run
  # xbar_top_sram_gates_6). Each adds about 10 ps there and 28 ps at the slow corner,
  # where the port has over 200 ps in func.
  set port_net [[$buffer findITerm Y] getNet]
  set slow_buffer [$db findMaster BUFx2_ASAP7_75t_L]
  $buffer swapMaster $slow_buffer
  set feed_net [odb::dbNet_create $block scan_out_delay_${bit}_in]
  [$buffer findITerm Y] disconnect
  [$buffer findITerm Y] connect $feed_net
  $buffer setDoNotTouch 1
  foreach stage {0 1 2 3} {
    set delay [odb::dbInst_create $block $slow_buffer scan_out_delay_${bit}_$stage]
    [$delay findITerm A] connect $feed_net
    if { $stage < 3 } {
      set feed_net [odb::dbNet_create $block scan_out_delay_${bit}_${stage}_out]
      [$delay findITerm Y] connect $feed_net
    } else {
      [$delay findITerm Y] connect $port_net
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    $delay setLocation [expr { $buffer_x - ($stage + 1) * [ord::microns_to_dbu 2.0] }] $buffer_y
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
  }
  puts [format "Scan: chain %d in %d runs; ends %.0f and %.0f um from its pins" $bit [llength $runs] \
    [ord::dbu_to_microns [pin_distance [[scan_link [$in_port getNet]] getInst] $in_port]] \
    [ord::dbu_to_microns [pin_distance [[scan::driver [[$buffer findITerm A] getNet]] getInst] $out_port]]]
}

detailed_placement

# Clock buffers on the rails' open ends
# A row beside an SRAM ends at its halo, and the rails of such a row past its last VSS
# strap are fed from one side only. In a pair's channel one strap serves the whole
# 8.6 um width. A clock buffer switches every cycle, and two leaf buffers 5 um past the
# channel's strap dropped VSS by 16 mV, 2.28% (top sign-off run 6). Each clock buffer
# on such an open end, more than 1 um from the strap, moves onto the strap, and the
# legalizer then finds it a site. The register tree's clock gates stay where the tree
# put them, and the SRAMs' gates move as the drivers that they replace did. This runs
# on legal rows, since the SRAM gates above take theirs only from the legalizer.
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
  if { ([string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $::sram_gate_names)
       || [$inst getPlacementStatus] ne "PLACED" } {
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
