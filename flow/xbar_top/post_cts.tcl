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
# Each SRAM's two clock pins (25 fF each) get a driver of their own, fed from the register
# tree's net nearest to it whose arrival is about 40 ps, plus the driver's delay, ahead
# of the registers' mean. That covers most of the SRAMs' 50 ps of hold and keeps them
# inside core_clk's 100 ps of skew; repair meets the rest of the hold.
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set driver_delay 90.0
set leaf_sum 0.0
set leaf_count 0
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] > 0 && [lsearch [lmap clock $clocks { get_property $clock name }] core_clk] >= 0 } {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" } {
      set leaf_sum [expr { $leaf_sum + $arrival }]
      incr leaf_count
    }
  }
}
set sram_lead 40.0
set pin_target [expr { $leaf_sum / $leaf_count - $sram_lead }]
set target [expr { $pin_target - $driver_delay }]
puts [format "SRAM clock drivers' target: %.1f ps, %.0f ps and a driver ahead of the mean of %d registers" \
  $target $sram_lead $leaf_count]

# Only buffers of the register tree ahead of the clock gates are candidates.
set taps {}
foreach inst [$block getInsts] {
  if { [regexp {^(clkbuf_.*_core_clk_(registers|gates)[0-9]+_out|core_clk_(registers|gates)[0-9]+)$} [$inst getName]] } {
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found x y
    lappend taps [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
  }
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
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap output arrival x y
    set distance [ord::dbu_to_microns [expr { abs($x - $px) + abs($y - $py) }]]
    if { $distance > 80.0 } {
      continue
    }
    set cost [expr { abs($arrival - $target) + 0.2 * $distance }]
    if { $cost < $best_cost } {
      set best $output
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    utl::error FLW 3 "no register tree buffer within 80 um of $name"
  }
  set driver [odb::dbInst_create $block $driver_master core_clk_$name]
  set net [odb::dbNet_create $block core_clk_${name}_out]
  $net setSigType CLOCK
  [$driver findITerm A] connect [$best getNet]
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
detailed_placement
estimate_parasitics -placement

# Each driver's own delay differs with its wire and load, which spread the SRAMs' arrivals
# over 90 ps in the first layout that had this tree. Two rounds take each driver's delay
# as it now stands and choose its tap again.
proc tap_list {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(clkbuf_.*_core_clk_(registers|gates)[0-9]+_out|core_clk_(registers|gates)[0-9]+)$} [$inst getName]] } {
      set output [$inst findITerm Y]
      lassign [$output getAvgXY] found x y
      lappend taps [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
    }
  }
  return $taps
}
for { set round 1 } { $round <= 2 } { incr round } {
  set taps [tap_list]
  set moved 0
  set worst 0.0
  foreach name [lsort [array names sram_pins]] {
    set driver [$block findInst core_clk_$name]
    set input [$driver findITerm A]
    lassign [$input getAvgXY] found px py
    set pin_arrival 0.0
    foreach iterm $sram_pins($name) {
      set pin_arrival [expr { max($pin_arrival, [get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise]) }]
    }
    set delay [expr { $pin_arrival - [get_property [get_pins core_clk_$name/A] arrival_max_rise] }]
    set worst [expr { max($worst, abs($pin_arrival - $pin_target)) }]
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap output arrival x y
      set distance [ord::dbu_to_microns [expr { abs($x - $px) + abs($y - $py) }]]
      if { $distance > 80.0 } {
        continue
      }
      set cost [expr { abs($arrival + $delay - $pin_target) + 0.2 * $distance }]
      if { $cost < $best_cost } {
        set best $output
        set best_cost $cost
      }
    }
    if { $best ne "" && [$best getNet] ne [$input getNet] } {
      $driver setDoNotTouch 0
      $input disconnect
      $input connect [$best getNet]
      $driver setDoNotTouch 1
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "SRAM clock drivers, round %d: furthest %.1f ps from the target of %.1f ps; %d moved to another tap" \
    $round $worst $pin_target $moved]
}

# Repair in both modes
source $::env(XBAR_MODES_TCL)
estimate_parasitics -placement

# Hold gets a margin only behind the tree. Under ideal clocks a margin buffered every
# short path (11,700 buffers at placement). Setup gets one for sign-off's extraction.
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 50
repair_timing_helper
detailed_placement
