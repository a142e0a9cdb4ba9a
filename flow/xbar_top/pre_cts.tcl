# Clock tree of core_clk: a trunk from the test mux to the die centre, equal taps to the
# partitions' core_clk pins, and at each column a register tree that the tree builder makes.
# The SRAMs' clock pins are taken off here and tapped from the register trees afterwards.

# Clock wires are priced as M5, on which the tree's trunks are routed; the platform's
# clock value is nearer M2's.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pin_master [$db findMaster BUFx24_ASAP7_75t_L]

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
foreach port {core_clk pclk} {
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
set partition_pins {}
set ::sram_clock_pins {}
set register_pins {}
foreach iterm [$root getITerms] {
  if { [$iterm isOutputSignal] } {
    set mux $iterm
    continue
  }
  switch [[[$iterm getInst] getMaster] getName] {
    xbar_port { lappend partition_pins $iterm }
    fakeregfile_128x64 { lappend ::sram_clock_pins $iterm }
    default { lappend register_pins $iterm }
  }
}
puts "core_clk: [llength $partition_pins] partition pins, [llength $::sram_clock_pins] SRAM pins,\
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

# Trunk
# A buffer beside the mux, then up the band's west end to the centre line and east to
# the die centre, a buffer about every 130 um. Shorter steps added a buffer's delay each
# for little gain in slew, and the insertion delay went over its limit.
lassign [location $mux] mux_x mux_y
set points [list [list $mux_x [expr { $mux_y + 1.0 }]] [list $mux_x $centre_y]]
set steps [expr { int(ceil(($centre_x - $mux_x) / 130.0)) }]
for { set step 1 } { $step <= $steps } { incr step } {
  lappend points [list [expr { $mux_x + ($centre_x - $mux_x) * $step / $steps }] $centre_y]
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
set test_clk [[$block findBTerm test_clk] getNet]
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
set feed $test_clk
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
# Each column's tap also feeds a root for the registers nearest to it, so that they hang
# as deep as the partitions' own registers do. A single tree from the centre reached the
# far ends of the band 360 ps after its root. The tree builder makes a tree below each
# root, and under every clock gate.
set register_roots {}
foreach tap $column_taps {
  lassign $tap column_x column_net
  set root [clock_buffer core_clk_registers[llength $register_roots] $tap_master $column_net $column_x [expr { $centre_y + 0.54 }]]
  lappend register_roots [list $column_x $root]
}
foreach iterm $register_pins {
  lassign [location $iterm] x y
  set nearest ""
  foreach root $register_roots {
    if { $nearest eq "" || abs([lindex $root 0] - $x) < abs([lindex $nearest 0] - $x) } {
      set nearest $root
    }
  }
  $iterm disconnect
  $iterm connect [lindex $nearest 1]
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}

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

set tree_nets [concat [lmap root $register_roots { lindex $root 1 }] [list $pclk_root]]
lappend tree_nets {*}[gated_nets $tree_nets]
puts "Tree builder nets: [llength $tree_nets], clock gates' outputs included"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_skew 50 \
  -clk_nets [lmap net $tree_nets { $net getName }]]
