# Rows, keep-outs and well taps of the top

# No rows between the SRAM rows and the lane strips
# The partitions fill these strips but for the channels and the gap under the core pins.
# Rows there would be too short for taps, and the rails in the gap could not reach the M5
# straps over the SRAMs. The lane strips along the north and south die edges keep their
# rows, which hold the lane ports' buffers under the partitions' lane pins.
set block [ord::get_db_block]
set die_height [[$block getDieArea] dy]
set north [[$block getDieArea] yMax]
set south [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] > $die_height / 2 } {
    set north [expr { min($north, [$box yMax]) }]
  } else {
    set south [expr { max($south, [$box yMin]) }]
  }
}
set lane_strip [ord::microns_to_dbu $::env(XBAR_LANE_STRIP)]
set strips [list [list [expr { [[$block getDieArea] yMin] + $lane_strip }] $south] \
  [list $north [expr { [[$block getDieArea] yMax] - $lane_strip }]]]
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
puts "Removed $removed rows between the SRAM rows and the lane strips"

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
