# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT SDC FILE..
lassign $argv level out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set threads 6
if {[info exists env(THREADS)]} { set threads $env(THREADS) }
set_thread_count $threads

# Slow corner, three threshold flavours
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# The register file has one typical view, in ns and pF, so it comes last.
if {$level eq "xbar_top"} {
    read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Cells kept out
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and be swapped
# for SDFH after the floorplan. Only ICGx1 may gate clocks.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Sources
read_rtl -top $level -unit_per_file {*}$sources
if {$level eq "xbar_top"} {
    read_rtl -blackbox xbar_port
}

# Wrappers stay as modules so that constraints and the floorplan find them
set_keep_hierarchy -ports xbar_sync xbar_reset_sync xbar_clock_mux
set_design_rules -same_polarity

# Registers as written
# Without this, registers that are equal or constant from reset on are merged,
# which the sign-off comparison with the RTL cannot follow.
set_register_policy keep
set_keep_registers

# Clock gates from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages
write_netlist $out/$level.v
write_hints $out/hints

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.txt
