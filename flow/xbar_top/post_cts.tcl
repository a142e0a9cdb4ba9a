# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Even out the tree
# Behind some clock gates the tree builder left three levels for a few registers, which
# arrived 150 ps after the rest.
repair_clock_tree -max_skew 60
estimate_parasitics -placement

# SRAM clock pins
# Each SRAM's two clock pins (25 fF each) get a driver of their own, fed from the register
# tree's net nearest to it whose arrival is about 50 ps, plus the driver's delay, ahead
# of the registers' mean. That covers the SRAMs' 50 ps of hold.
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
set target [expr { $leaf_sum / $leaf_count - 50.0 - $driver_delay }]
puts [format "SRAM clock drivers' target: %.1f ps, 50 ps and a driver ahead of the mean of %d registers" $target $leaf_count]

# Only buffers of the register tree ahead of the clock gates are candidates.
set taps {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_*_core_clk_registers*_out [$inst getName]] || [string match core_clk_registers* [$inst getName]] } {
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
  $driver setLocation [expr { int($px) }] [expr { int($py) }]
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# Repair in both modes
source $::env(XBAR_MODES_TCL)
estimate_parasitics -placement

# Hold gets a margin only behind the tree. Under ideal clocks a margin buffered every
# short path (11,700 buffers at placement). Setup gets one for sign-off's extraction.
set ::env(HOLD_SLACK_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 50
repair_timing_helper
detailed_placement
