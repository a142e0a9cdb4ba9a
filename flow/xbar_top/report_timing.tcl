# Timing of one stage of the top at one corner, and the routing overflow of the placed top

set corner $::env(TOP_CORNER)
set stage $::env(TOP_STAGE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TOP_ODB)

if { $stage ne "placed" } {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if { $stage ne "placed" } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_INPUTS)/layer_rc.tcl
if { $stage eq "final" } {
  read_spef $::env(TOP_SPEF)
} elseif { $stage eq "routed" } {
  # An extraction in this session left the clock trunks at a sixth of the capacitance that
  # the final stage's parasitics give, so only the final report counts after routing.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set out $::env(TOP_OUT)
file mkdir $out
set stem $out/${stage}_$corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > ${stem}_hold.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 0 \
  -digits 1 > ${stem}_setup_ends.rpt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 0 \
  -digits 1 > ${stem}_hold_ends.rpt

set summary [open ${stem}.txt w]
puts $summary "$stage $corner"
foreach {key command} {
  setup_wns {report_worst_slack -max -digits 1}
  setup_tns {report_tns -max -digits 1}
  hold_wns {report_worst_slack -min -digits 1}
  hold_tns {report_tns -min -digits 1}
} {
  with_output_to_variable text $command
  puts $summary "$key [lindex [string trim $text] end]"
}

# core_clk arrival at the top's registers, the partitions' pins and the SRAMs' pins
if { $stage ne "placed" } {
  foreach kind {registers partitions srams} {
    set arrivals($kind) {}
    set named($kind) {}
  }
  foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 || [lsearch [lmap clock $clocks { get_property $clock name }] core_clk] < 0 } {
      continue
    }
    switch -glob [get_full_name $pin] {
      u_port*/core_clk { set kind partitions }
      */wclk - */rclk { set kind srams }
      default { set kind registers }
    }
    lappend arrivals($kind) [get_property $pin arrival_max_rise]
    lappend named($kind) [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set latest [open ${stem}_clock_latest.txt w]
  foreach row [lrange [lsort -real -decreasing -index 0 $named(registers)] 0 49] {
    puts $latest [format "%.1f %s" {*}$row]
  }
  close $latest
  foreach kind {registers partitions srams} {
    set values [lsort -real $arrivals($kind)]
    if { [llength $values] == 0 } {
      puts $summary "core_clk_$kind none"
      continue
    }
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + $value }]
    }
    set count [llength $values]
    puts $summary [format "core_clk_%s %d pins, arrival %.1f to %.1f ps, mean %.1f, 1%% to 99%% %.1f to %.1f" $kind $count \
      [lindex $values 0] [lindex $values end] [expr { $sum / $count }] \
      [lindex $values [expr { int(0.01 * $count) }]] [lindex $values [expr { int(0.99 * ($count - 1)) }]]]
  }
}

# Standard cells, without taps and fill, over the rows
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" } {
    set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr { 100 * $cell_area / $row_area }]]

# Overflow of a trial global route of the placed top
if { $stage eq "placed" && $corner eq "slow" } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  with_output_to_variable text {
    global_route -allow_congestion -congestion_report_file $out/placed_congestion.rpt -verbose
  }
  set report [open $out/placed_global_route.log w]
  puts $report $text
  close $report
  foreach line [split $text "\n"] {
    if { [regexp {^\s*Total\s} $line] } {
      puts $summary "overflow_table $line"
    }
  }
}
close $summary
