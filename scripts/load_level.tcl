# One level's placed or routed database at one corner, for the report scripts

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)

# Port budgets follow the mean clock arrival only once the tree is built
set ::clock_tree_built [expr {$::env(REPORT_CLOCKS) eq "propagated"}]
read_sdc $::env(REPORT_SDC)

# Extracted parasitics where the level has them, else estimates from placement
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "report: no parasitics at $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    foreach rc $::env(REPORT_RC) {
        source $rc
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

if {$::env(REPORT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The lines that every raw table starts with
proc report_header {channel} {
    global parasitics
    puts $channel "# level [[ord::get_db_block] getName]"
    puts $channel "# corner $::env(REPORT_CORNER)"
    puts $channel "# database $::env(REPORT_DB)"
    puts $channel "# parasitics $parasitics"
    puts $channel "# clocks $::env(REPORT_CLOCKS)"
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

proc latest_arrival {pin} {
    set latest ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL" && $path ne ""} {
            set arrival [get_property $path arrival]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    return $latest
}
