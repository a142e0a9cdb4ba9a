# Placement regions on the band's centre line, from the boxes that the floorplan script computed

proc fence_module {name prefix boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match "${prefix}.*" [$inst getName]] || [string match "${prefix}/*" [$inst getName]] } {
      $group addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 1 "no instances under $prefix for region $name"
  }
  puts "Region $name: $count instances of $prefix in [llength $boxes] boxes"
}

fence_module arbiter u_arbiter [list $arbiter_box]
fence_module crossbar u_crossbar $crossbar_boxes
