# Timing of a saved stage at one corner, in both modes, with propagated clocks
source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(XBAR_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(XBAR_ODB)

# Scenes and parasitics before the constraints, which measure the tree's
# arrival as they are read
set libraries $::env([string toupper $corner]_LIB_FILES)
set_mode func
define_scene func -mode func -liberty $libraries
set_mode shift
define_scene shift -mode shift -liberty $libraries
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(XBAR_SPEF)] && [file exists $::env(XBAR_SPEF)]} {
    read_spef $::env(XBAR_SPEF)
} elseif {$::env(XBAR_PARASITICS) eq "global_routing"} {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc -mode func $::env(XBAR_SDC)
read_sdc -mode shift $::env(XBAR_SHIFT_SDC)
# As in modes.tcl
set_false_path -from [get_ports {rx*_clk tx_clk}]
set_mode func

set out $::env(XBAR_OUT)
file mkdir $out
set stem $out/timing_$corner
set summary [open ${stem}.txt w]
puts $summary "corner $corner"
foreach mode {func shift} {
    set scene $mode
    report_checks -scenes $scene -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > ${stem}_${mode}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -digits 1 > ${stem}_${mode}_hold.rpt
    foreach {key delay} {setup max hold min} {
        with_output_to_variable text {report_checks -scenes $scene -path_delay $delay -format end \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000}
        set worst ""
        set total 0.0
        set count 0
        foreach line [split $text \n] {
            if {![regexp {\((VIOLATED|MET)\)} $line]} {
                continue
            }
            set slack [lindex $line end-1]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr count
            }
        }
        puts $summary [format "%s %s_worst %s %s_tns %.1f %s_failing %d" $mode $key $worst $key $total $key $count]
    }
}
report_clock_latency -scenes func -digits 1 > ${stem}_latency.rpt
report_clock_skew -scenes func -digits 1 > ${stem}_skew_setup.rpt
report_clock_skew -hold -scenes func -digits 1 > ${stem}_skew_hold.rpt
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
