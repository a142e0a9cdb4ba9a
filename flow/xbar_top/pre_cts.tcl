# Hand-built clock trunks and taps ahead of the tree builder

# Clock wires are priced as M5, on which the tree's trunks are routed; the platform's
# clock value is nearer M2's.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
# The hand-placed buffers are SLVT: at the slow corner each stage of the path from the pin
# to a register costs about 30 ps, most of it in the cell and not the wire, and the path
# has some fifteen of them.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set pin_master [$db findMaster BUFx24_ASAP7_75t_SL]

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock port buffers
# Every port that switches gets a buffer; the flow's port buffering leaves clocks out.
foreach port {core_clk pclk test_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : "" } }] ""]
  set port_net [clock_buffer ${port}_port_buffer $trunk_master $net \
    [expr { [ord::dbu_to_microns [$box xMax]] + 1.0 }] [ord::dbu_to_microns [$box yMin]]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
}

# Sinks of the test mux's output
set root [[[$block findInst u_port0] findITerm core_clk] getNet]
proc sram_gate {inst} {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    return 0
  }
  foreach sink [$gated getITerms] {
    if { [[[$sink getInst] getMaster] getName] eq "fakeregfile_128x64" } {
      return 1
    }
  }
  return 0
}

set partition_pins {}
set ::sram_gate_pins {}
set register_pins {}
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } {
    set mux $iterm
    continue
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "xbar_port" } {
    lappend partition_pins $iterm
  } elseif { [sram_gate $inst] } {
    lappend ::sram_gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if { [llength $::sram_gate_pins] != 64 } {
  utl::error FLW 9 "expected 64 SRAM clock gates on core_clk, found [llength $::sram_gate_pins]"
}
puts "core_clk: [llength $partition_pins] partition pins, [llength $::sram_gate_pins] SRAM clock gates,\
  [llength $register_pins] register and clock gate pins"

# Band and die centre
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [$die xCenter]]
set centre_y [ord::dbu_to_microns [$die yCenter]]
# Band
set band_bottom 1e9
set band_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    set band_bottom [expr { min($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]]) }]
    set band_top [expr { max($band_top, [ord::dbu_to_microns [[$inst getBBox] yMax]]) }]
  }
}

# Test muxes
# The muxes of core_clk and pclk are the first cells on each clock path after the port
# buffer. In RVT one took 62 ps at the slow corner; the SLVT cell has the same function
# and pins.
foreach name {u_core_clock_mux/_03_ u_pclk_mux/_03_} {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 6 "no clock mux cell $name"
  }
  set fast [$db findMaster [regsub {_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if { $fast eq "NULL" } {
    utl::error FLW 7 "no SLVT twin of [[$inst getMaster] getName]"
  }
  $inst swapMaster $fast
}

# Trunk
# A buffer beside the mux, then along the band's west end and the centre line to the die
# centre, in equal steps of at most 130 um along the wire. A buffer at the slow corner
# costs about as much as the wire of 130 um between two of them, so shorter steps only
# add stages.
lassign [location $mux] mux_x mux_y
set start_y [expr { $mux_y + 1.0 }]
set length [expr { abs($centre_y - $start_y) + abs($centre_x - $mux_x) }]
set steps [expr { int(ceil($length / 130.0)) }]
set points [list [list $mux_x $start_y]]
for { set step 1 } { $step <= $steps } { incr step } {
  set along [expr { $length * $step / $steps }]
  set rise [expr { abs($centre_y - $start_y) }]
  if { $along <= $rise } {
    lappend points [list $mux_x [expr { $start_y + ($centre_y > $start_y ? $along : -$along) }]]
  } else {
    lappend points [list [expr { $mux_x + ($along - $rise) * ($centre_x > $mux_x ? 1 : -1) }] $centre_y]
  }
}
set feed $root
set index 0
foreach point $points {
  set feed [clock_buffer core_clk_trunk$index $trunk_master $feed {*}$point]
  incr index
}
set centre $feed

# pclk trunk
# While shifting, pclk's registers take test_clk as the core's do, and paths run between
# the two trees. pclk's tree therefore starts at the die centre too, behind a trunk like
# core_clk's, two rows above it. Its own tree was 200 ps shorter, which failed hold in shift.
set pclk_mux [[[$block findInst u_pclk_mux/_03_] findITerm Y] getNet]
set pclk_pins [lsearch -all -inline -not [lmap iterm [$pclk_mux getITerms] { expr { [$iterm isInputSignal] ? $iterm : "" } }] ""]
set feed $pclk_mux
set index 0
foreach point $points {
  lassign $point x y
  set feed [clock_buffer pclk_trunk$index $trunk_master $feed $x [expr { $y + 0.54 }]]
  incr index
}
set pclk_root $feed
foreach iterm $pclk_pins {
  $iterm disconnect
  $iterm connect $pclk_root
}
puts "pclk: [llength $pclk_pins] pins moved behind its trunk"

# Partition taps
# An H along the centre line: one branch for each half, one tap for each column under
# its partitions' pins, and a driver beside each pin at the band's edge.
foreach iterm $partition_pins {
  lassign [location $iterm] x y
  set column [expr { round($x) }]
  lappend columns($column) $iterm
}
set column_xs [lsort -real [array names columns]]
set column_taps {}
if { [llength $column_xs] != 4 } {
  utl::error FLW 2 "expected the partitions' core_clk pins in four columns, found [llength $column_xs]"
}
foreach half {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set half_x [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
  set half_net [clock_buffer core_clk_$half $pin_master $centre $half_x $centre_y]
  foreach column $pair {
    set pin_x [[lindex $columns($column) 0] getAvgXY]
    set column_net [clock_buffer core_clk_column$column $tap_master $half_net [ord::dbu_to_microns [lindex $pin_x 1]] $centre_y]
    lappend column_taps [list [ord::dbu_to_microns [lindex $pin_x 1]] $column_net]
    foreach iterm $columns($column) {
      lassign [location $iterm] x y
      set name [[$iterm getInst] getName]
      set edge [expr { $y > $centre_y ? $band_top - 1.0 : $band_bottom + 1.0 }]
      $iterm disconnect
      $iterm connect [clock_buffer core_clk_$name $pin_master $column_net $x $edge]
    }
  }
}

# test_clk taps
# While shifting, the partitions' lane and tx registers take test_clk from their test_clk
# pins, and the top's registers take it through the core_clk mux and trunk. test_clk
# therefore reaches the partitions' test_clk pins behind a trunk and taps built like
# core_clk's, a row below them, so that both arrive alike. In func test_clk is held low.
# Repair may have buffered the port's net on the way to the partitions; those buffers
# go once the pins hang on the taps.
set test_clk [[[$block findInst test_clk_port_buffer] findITerm Y] getNet]
set test_pins {}
set old_test_nets {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "xbar_port" } {
    set iterm [$inst findITerm test_clk]
    lappend test_pins $iterm
    if { [[$iterm getNet] getName] ni $old_test_nets } {
      lappend old_test_nets [[$iterm getNet] getName]
    }
  }
}
if { [llength $test_pins] != 8 } {
  utl::error FLW 4 "expected eight partition test_clk pins, found [llength $test_pins]"
}

# Test trunk's start
# While shifting, core_clk's trunk starts behind the test mux, and test_clk reached the
# partitions' test_clk pins up to 45 ps (slow) and 27 ps (fast) before core_clk reached
# their core_clk pins, the mux's own delay. The test trunk therefore starts with a copy
# of the mux, wired as the mux is while shifting so that it passes test_clk, which
# tracks the mux at every corner. The two trunks share no buffer, and the partition's
# shift constraints budget their difference and its on-chip variation.
set mux_inst [$block findInst u_core_clock_mux/_03_]
set copy [odb::dbInst_create $block [$mux_inst getMaster] test_clk_mux_copy]
set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] test_clk_mux_copy_high]
set low [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] test_clk_mux_copy_low]
set high_net [odb::dbNet_create $block test_clk_mux_copy_high_out]
set low_net [odb::dbNet_create $block test_clk_mux_copy_low_out]
[$high findITerm H] connect $high_net
[$low findITerm L] connect $low_net
foreach pin {A1 B2 C2} {
  [$copy findITerm $pin] connect $low_net
}
[$copy findITerm B1] connect $high_net
foreach pin {A2 C1} {
  [$copy findITerm $pin] connect $test_clk
}
set feed [odb::dbNet_create $block test_clk_mux_copy_out]
$feed setSigType CLOCK
[$copy findITerm Y] connect $feed
foreach inst [list $copy $high $low] offset {0 -1.08 1.08} {
  $inst setLocation [ord::microns_to_dbu [expr { $mux_x + 2.0 + ($offset eq "0" ? 0 : 1.0) }]] \
    [ord::microns_to_dbu [expr { $mux_y - 1.08 + $offset }]]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

set index 0
foreach point $points {
  lassign $point x y
  set feed [clock_buffer test_clk_trunk$index $trunk_master $feed $x [expr { $y - 0.54 }]]
  incr index
}
set test_centre $feed
array unset test_columns
foreach iterm $test_pins {
  lassign [location $iterm] x y
  lappend test_columns([expr { round($x) }]) $iterm
}
set test_column_xs [lsort -real [array names test_columns]]
if { [llength $test_column_xs] != 4 } {
  utl::error FLW 5 "expected the partitions' test_clk pins in four columns, found [llength $test_column_xs]"
}
foreach half {west east} pair [list [lrange $test_column_xs 0 1] [lrange $test_column_xs 2 3]] {
  set half_x [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
  set half_net [clock_buffer test_clk_$half $pin_master $test_centre $half_x [expr { $centre_y - 0.54 }]]
  foreach column $pair {
    lassign [location [lindex $test_columns($column) 0]] pin_x pin_y
    set column_net [clock_buffer test_clk_column$column $tap_master $half_net $pin_x [expr { $centre_y - 0.54 }]]
    foreach iterm $test_columns($column) {
      lassign [location $iterm] x y
      set name [[$iterm getInst] getName]
      set edge [expr { $y > $centre_y ? $band_top - 1.54 : $band_bottom + 1.54 }]
      $iterm disconnect
      $iterm connect [clock_buffer test_clk_$name $pin_master $column_net $x $edge]
    }
  }
}
set removed 0
while { [llength $old_test_nets] > 0 } {
  set net [$block findNet [lindex $old_test_nets 0]]
  set old_test_nets [lrange $old_test_nets 1 end]
  if { $net eq "NULL" || $net eq $test_clk || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set input [[[$inst findITerm A] getNet] getName]
      odb::dbInst_destroy $inst
      lappend old_test_nets $input
      incr removed
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "test_clk: [llength $test_pins] partition pins behind a trunk and taps like core_clk's;\
  $removed repair buffers on the way removed"

# Register trees
# Each column's tap feeds two roots for the registers nearest to it. One takes the clock
# gates, which drive their registers directly; the other takes the free registers one
# buffer later, which stands for the gate's delay. The tree builder balances each root's
# sinks but not a gate's delay: with the gates and the free registers on one root, and
# a tree under each gate, gated registers came 100 ps after the free ones.
set register_roots {}
set gate_roots {}
foreach tap $column_taps {
  lassign $tap column_x column_net
  set index [llength $register_roots]
  set gate_root [clock_buffer core_clk_gates$index $tap_master $column_net $column_x [expr { $centre_y + 0.54 }]]
  set delay [clock_buffer core_clk_delay$index $tap_master $column_net [expr { $column_x + 2.0 }] [expr { $centre_y + 0.54 }]]
  set root [clock_buffer core_clk_registers$index $tap_master $delay [expr { $column_x + 4.0 }] [expr { $centre_y + 0.54 }]]
  lappend register_roots [list $column_x $root]
  lappend gate_roots [list $column_x $gate_root]
}

# Clock gates
# A gate drives its registers (at most about eight here) without a tree, so it is sized
# for them, in SLVT like the rest of the tree.
set gate_count 0
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { ![string match ICG* $master] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set fanout [expr { $gated eq "NULL" ? 0 : [llength [$gated getITerms]] - 1 }]
  set size [expr { $fanout <= 8 ? "x2" : ($fanout <= 16 ? "x3" : "x5") }]
  set new_master [$db findMaster ICG${size}_ASAP7_75t_SL]
  if { $new_master eq "NULL" } {
    utl::error FLW 8 "no clock gate ICG${size}_ASAP7_75t_SL"
  }
  $inst swapMaster $new_master
  incr gate_count
}
puts "core_clk: $gate_count clock gates sized for their registers"

proc nearest_root {roots x} {
  set nearest ""
  foreach root $roots {
    if { $nearest eq "" || abs([lindex $root 0] - $x) < abs([lindex $nearest 0] - $x) } {
      set nearest $root
    }
  }
  return [lindex $nearest 1]
}
foreach iterm $register_pins {
  lassign [location $iterm] x y
  set roots [expr { [string match ICG* [[[$iterm getInst] getMaster] getName]] ? $gate_roots : $register_roots }]
  set root [nearest_root $roots $x]
  $iterm disconnect
  $iterm connect $root
}
# The SRAMs' clock gates stay off the tree builder's nets and get roots of their own after it
foreach iterm $::sram_gate_pins {
  $iterm disconnect
}

# pclk's few clock gates keep a tree below them, as before.
proc gated_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if { $gated ne "NULL" } {
          lappend found $gated
        }
      }
    }
  }
  if { [llength $found] > 0 } {
    lappend found {*}[gated_nets $found]
  }
  return $found
}

# A gate whose registers lie in two places (the active slot registers of each input
# buffer: some by the buffer, some by the arbiter, up to 200 um apart) gets a copy for
# each group of its registers, beside them, with the same enables. A tree under such a
# gate put three levels below it, 100 ps after the other registers.
set cloned 0
foreach root $gate_roots {
  foreach iterm [[lindex $root 1] getITerms] {
    set gate [$iterm getInst]
    if { [$iterm isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if { $gated eq "NULL" } {
      continue
    }
    # Groups: a register joins the first group whose first register lies within 40 um
    set groups {}
    foreach sink [$gated getITerms] {
      if { [$sink isOutputSignal] } {
        continue
      }
      lassign [[$sink getInst] getLocation] x y
      set placed 0
      for { set index 0 } { $index < [llength $groups] } { incr index } {
        lassign [lindex $groups $index] first_x first_y members
        if { [ord::dbu_to_microns [expr { abs($x - $first_x) + abs($y - $first_y) }]] <= 40.0 } {
          lappend members $sink
          lset groups $index [list $first_x $first_y $members]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list $sink]]
      }
    }
    if { [llength $groups] < 2 } {
      continue
    }
    # The gate keeps the group nearest to it; each other group gets a copy
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set nearest_distance 1e18
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] x y
      set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
      if { $distance < $nearest_distance } {
        set nearest $index
        set nearest_distance $distance
      }
    }
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      if { $index == $nearest } {
        continue
      }
      set members [lindex $groups $index 2]
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach sink $members {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $sink disconnect
        $sink connect $copy_net
      }
      $copy setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
      $copy setPlacementStatus PLACED
      incr cloned
    }
  }
}
puts "core_clk: $cloned clock gate copies beside registers far from their gate"

set tree_nets [concat [lmap root $register_roots { lindex $root 1 }] [lmap root $gate_roots { lindex $root 1 }] \
  [list $pclk_root] [gated_nets [list $pclk_root]]]
puts "Tree builder nets: [llength $tree_nets]; core_clk's clock gates drive their registers without a tree"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_skew 50 \
  -clk_nets [lmap net $tree_nets { $net getName }]]
