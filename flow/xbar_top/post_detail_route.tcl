# Leftover routing violations
# The router can stop with a few violations at SRAM pins where the access
# vias of neighbouring read data pins meet on M5, and a further call repeats
# them. The nets of each violation lose their wires and are routed again with
# the layer blocked for 0.4 um round the violation, so that they take other
# accesses. The blockages go once the route is done. A clean route is left as
# it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int(0.4 * $dbu)}]

set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set text [read $report]
close $report

set drc_nets {}
set blockages {}
foreach {match nets x0 y0 x1 y1 layer} [regexp -all -inline \
        {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    foreach source $nets {
        if {[string match net:* $source]} {
            lappend drc_nets [string range $source 4 end]
        }
    }
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {int($x0 * $dbu) - $margin}] [expr {int($y0 * $dbu) - $margin}] \
        [expr {int($x1 * $dbu) + $margin}] [expr {int($y1 * $dbu) + $margin}]]
}
set drc_nets [lsort -unique $drc_nets]

if {[llength $drc_nets] > 0} {
    puts "Routing again round [llength $blockages] violations: $drc_nets"
    foreach name $drc_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route {*}$::all_args
}

foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
