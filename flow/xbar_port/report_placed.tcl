# Placed timing at one corner, with the committed constraints, and the hand-over files
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(XBAR_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(XBAR_ODB)
read_sdc $::env(XBAR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(XBAR_OUT)
set stem $out/timing_$corner
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > ${stem}_hold.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -slack_max 0 \
    -digits 1 > ${stem}_setup_ends.rpt

set summary [open ${stem}.txt w]
puts $summary "corner $corner"
foreach {key command} {
    setup_wns {report_wns -max -digits 1}
    setup_tns {report_tns -max -digits 1}
    setup_worst {report_worst_slack -max -digits 1}
    hold_worst {report_worst_slack -min -digits 1}
    hold_tns {report_tns -min -digits 1}
} {
    with_output_to_variable text $command
    puts $summary "$key [lindex [string trim $text] end]"
}
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary

if {$corner eq "slow"} {
    write_def $out/$::env(DESIGN_NAME).def
    write_verilog -remove_cells {TAPCELL*} $out/$::env(DESIGN_NAME).v
}
