# Hook of the top's repair after the tree and at global route: laypnr's hold repair
# also pads ends that already meet the hold margin, which put a buffer on most scan
# links of the top. -hold_missed_only keeps it to the ends that miss.
if { [info commands ::flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::flow_repair_timing_helper -hold_missed_only {*}$args
  }
}
