# Rows, keep-outs and well taps of the top

# No rows beside the partitions
# Their strips hold only the lane pins' wires and the channels, and rows there would be
# too short for taps.
set block [ord::get_db_block]
set strips {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "xbar_port" } {
    continue
  }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
  if { [$box yMin] < [[$block getDieArea] dy] / 2 } {
    lappend strips [list [[$block getDieArea] yMin] [expr { [$box yMax] + $halo }]]
  } else {
    lappend strips [list [expr { [$box yMin] - $halo }] [[$block getDieArea] yMax]]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach strip $strips {
    lassign $strip low high
    if { [$box yMax] > $low && [$box yMin] < $high } {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "Removed $removed rows beside the partitions"

# Keep-outs and taps
# The rows between the two SRAMs of a buffer are under 14 um long; a lower minimum
# keeps them, and their end caps are taps.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 2
