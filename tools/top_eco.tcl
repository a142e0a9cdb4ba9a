# ECO stage of the top, run by the flow in its own variant: the base's routed
# layout takes the netlist of the change, and the router places, routes and
# repairs only what the change touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_base.odb 5_1_grt.sdc
source $::env(XBAR_MODES_TCL)
set_propagated_clock [all_clocks]
source $::env(TOP_INPUTS)/layer_rc.tcl

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/eco
file mkdir $report

# Cells and places before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set extract_args [list -ext_model_file $::env(RCX_RULES)]

# The flow's own routing options, as its detailed routing step takes them
set route_args [list -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Legalizing moves only new and changed cells: the others are locked around it
proc legalize_changed { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
         && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The new netlist, with the cells that still serve kept
follow_edits
update_netlist $::env(XBAR_ECO_NETLIST)

# Places of the new cells
# A new upper counter half starts on its lower half's bit. The upper read data
# bits, which were constant at 1.0, stay by the APB pins with their clock
# wiring, since their paths have time to spare. Every other new cell goes to the mean place of the pins that
# it is wired to, repeated until it settles, so that a cone sits between its
# registers. Clock and scan enable nets do not pull.
set new_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_insts $inst
  }
}
# The database keeps brackets of names escaped
set fixed_places 0
foreach inst $new_insts {
  set name [$inst getName]
  if { [string match *counter_high* $name] } {
    set low [$block findInst [string map {counter_high counter} $name]]
    if { $low ne "NULL" } {
      $inst setLocation {*}[$low getLocation]
      $inst setPlacementStatus PLACED
      incr fixed_places
    }
  }
}
set gate_insts [dict create]
# A new clock gate sits at the middle of its registers, which sit on their
# lower halves, so that the new leaves stay as short as the old ones.
set gates_placed 0
foreach inst $new_insts {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm GCLK]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [[$output getNet] getITerms] {
    if { [$sink getInst] ne $inst } {
      lassign [[$sink getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count > 0 } {
    $inst setLocation [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]
    $inst setPlacementStatus PLACED
    dict set gate_insts [$inst getName] 1
    incr gates_placed
  }
}
set movable {}
foreach inst $new_insts {
  if { ![string match *counter_high* [$inst getName]] && ![dict exists $gate_insts [$inst getName]] } {
    lappend movable $inst
  }
}
# They start at the middle of the registers that the change rewired, so that
# a deep cone does not begin where the netlist step dropped it.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if { [string match u_registers.* [$inst getName]] && [[$inst getMaster] isSequential] } {
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr count
  }
}
set middle [list [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]]
foreach inst $movable {
  $inst setLocation {*}$middle
}
for { set round 0 } { $round < 100 } { incr round } {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst eq $inst } {
          continue
        }
        lassign [$other_inst getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]
    }
  }
}

# The mean places pile the cones up, so the placer then spreads the new cells
# alone to a density that leaves the router its tracks, with every other cell
# locked where it stands. Packed at the mean places, with a site of padding,
# they left the router 8,700 tracks short at global route.
set fixed_for_placer {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED} } {
    lappend fixed_for_placer [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $movable {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances $movable -left 1 -right 1
global_placement -incremental -density 0.45 -skip_io
foreach pair $fixed_for_placer {
  [lindex $pair 0] setPlacementStatus [lindex $pair 1]
}

# The placer pulls the upper halves after their logic, 20 um from their lower
# halves on the median, which spread each new clock gate's registers over
# three times its sibling's wire. They go back onto their lower halves and
# take the nearest free sites that the spread logic left. Held in place
# through the placer instead, they pushed the logic out and cost 55 ps of
# setup at routing.
foreach inst $new_insts {
  set name [$inst getName]
  if { [string match *counter_high* $name] } {
    $inst setLocation {*}[[$block findInst [string map {counter_high counter} $name]] getLocation]
  }
}
puts "ECO places: [llength $new_insts] new cells, $fixed_places upper halves on their lower halves,\
  $gates_placed clock gates at their registers, [llength $movable] cells by their pins"
legalize_changed $before

# Legalizing spreads the upper halves up to tens of microns off their lower
# halves, so each new clock gate moves again to the middle of its registers
# where they now stand. Left at the first middle, the gates' output wires
# made the new registers the latest of core_clk, 40 ps after the rest.
foreach inst $new_insts {
  if { ![dict exists $gate_insts [$inst getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$sink getInst] ne $inst } {
      lassign [[$sink getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  $inst setLocation [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]
}

# A copy of a clock gate first hangs on its sibling's leaf. That doubled the
# leaves of the register block from 12 loads to 24 and made their old
# registers 15 ps later, and spread over the other leaves of the branch, up
# to 16 loads each, the last new gates sat 50 to 79 um from their leaf and
# their registers came 30 ps late. So the new gates hang on new leaf buffers
# on the branch nets above their siblings' leaves.
set groups [dict create]
foreach inst $new_insts {
  if { ![dict exists $gate_insts [$inst getName]] } {
    continue
  }
  set driver NULL
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    error "the clock gate [$inst getName] hangs on no leaf buffer"
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      dict lappend groups [[$iterm getNet] getName] $inst
    }
  }
}

# The gates under one branch net share copies, at most 12 to a copy like the
# tree's own leaves, in strips by x, so that the branch net takes few new
# loads. A branch buffer left with more than 12 loads is made a size larger.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_copies {}
set branches_sized 0
dict for {branch_name gates} $groups {
  set branch [$block findNet $branch_name]
  set gates [lsort -command { apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } }} } $gates]
  set copies [expr { ([llength $gates] + 11) / 12 }]
  set size [expr { ([llength $gates] + $copies - 1) / $copies }]
  for { set index 0 } { $index < $copies } { incr index } {
    set strip [lrange $gates [expr { $index * $size }] [expr { ($index + 1) * $size - 1 }]]
    set copy [odb::dbInst_create $block $leaf_master eco_leaf_${index}_$branch_name]
    set copy_net [odb::dbNet_create $block eco_clknet_leaf_${index}_$branch_name]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $branch
    [$copy findITerm Y] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach gate $strip {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $copy_net
      lassign [$gate getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    $copy setLocation [expr { int($sum_x / [llength $strip]) }] [expr { int($sum_y / [llength $strip]) }]
    $copy setPlacementStatus PLACED
    lappend leaf_copies $copy
  }
  foreach iterm [$branch getITerms] {
    if { [$iterm isOutputSignal] && [llength [$branch getITerms]] > 13
         && [[[$iterm getInst] getMaster] getName] eq [$leaf_master getName] } {
      [$iterm getInst] swapMaster $branch_master
      incr branches_sized
    }
  }
}
global_connect
set new_insts [concat $new_insts $leaf_copies]

# A new gate whose registers stand over 6 um from it drives about 10 fF,
# twice its sibling's load, and takes the x4 size.
set wide_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates_sized 0
foreach inst $new_insts {
  if { ![dict exists $gate_insts [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set reach 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    lassign [[$sink getInst] getLocation] x y
    set reach [expr { max($reach, abs($x - $gate_x) + abs($y - $gate_y)) }]
  }
  if { $reach > 6000 } {
    $inst swapMaster $wide_gate_master
    incr gates_sized
  }
}

# Registers keep their size in the repairs: a larger one loads its gate and
# came 10 ps later than its neighbours.
set_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

puts "ECO clock gates: [dict size $gate_insts] on [llength $leaf_copies] copies of leaf buffers under\
  [dict size $groups] branch nets, $branches_sized branch buffers and $gates_sized gates sized up"

legalize_changed $before
check_placement

# Repairs reach only the change: the new cells, the nets that they are on and
# the cells that drive those nets. Every other cell and net is held as it is. The routed parasitics of the base read some of its
# nets as near their limits, and without the hold a repair rebuffered
# thousands of them.
set touched [dict create]
foreach inst $new_insts {
  dict set touched [$inst getName] 1
}
set free_nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    dict set free_nets [$net getName] 1
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        dict set touched [[$other getInst] getName] 1
      }
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $touched [$inst getName]] && ![$inst isDoNotTouch] } {
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] } {
    lappend held_nets [$net getName]
  }
}
set_dont_touch $held_insts
# Held cells are locked too: the repairs legalize their new buffers, and that
# shifted 1,367 cells of the base that the change did not touch, clock leaf
# buffers among them.
set locked_held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked_held $inst
  }
}
set_dont_touch $held_nets
puts "ECO holds [llength $held_insts] cells and [llength $held_nets] nets; [dict size $touched] cells and\
  [dict size $free_nets] nets are free"

# Repair of the new paths at global route, then routing of what changed
set edits [follow_edits]
puts "ECO after placement: $edits"
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.01 -skip_pin_swap -skip_cell_moves
# Only ends that miss get hold cells: the repair's own padding of ends that
# meet narrowly put 745 buffers into the base's paths.
repair_timing -hold -hold_margin 0.012 -hold_missed_only
legalize_changed $before
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
if { [info exists ::env(XBAR_ECO_STOP)] && $::env(XBAR_ECO_STOP) eq "placed" } {
  puts "ECO stopped after placement: [follow_edits]"
  exit
}
set edits [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
puts "ECO after routing: $edits"

# Repair what the change broke, on extracted parasitics, in both modes
repair_routed_timing -rounds 3 -hold_margin 0.012 -hold_args -hold_missed_only -repair_args -skip_cell_moves \
  -extract_args $extract_args -route_args $route_args

check_wiring
check_placement -verbose
unset_dont_touch $held_insts
foreach inst $locked_held {
  $inst setPlacementStatus PLACED
}
unset_dont_touch $held_nets

# What changed
set added 0
set removed 0
set resized 0
set moved 0
set after [dict create]
set changes [open $report/cells.tsv w]
puts $changes "change\tinstance\tmaster_before\tmaster_after"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name 1
  if { ![dict exists $before $name] } {
    incr added
    puts $changes "added\t$name\t\t$master"
    continue
  }
  lassign [dict get $before $name] old_master x y
  if { $old_master ne $master } {
    incr resized
    puts $changes "resized\t$name\t$old_master\t$master"
  }
  if { [list $x $y] ne [$inst getLocation] } {
    incr moved
    puts $changes "moved\t$name\t$old_master\t$master"
  }
}
dict for {name record} $before {
  if { ![dict exists $after $name] } {
    incr removed
    puts $changes "removed\t$name\t[lindex $record 0]\t"
  }
}
close $changes
set summary [open $report/summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
close $summary

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
