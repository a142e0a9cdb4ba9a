# Picture of the top from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_INPUTS)/xbar_port.lef
read_def $::env(TOP_DEF)

# The display controls work only with the viewer up, so the drawing runs inside it.
proc draw_top {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  if { [info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK) eq "1" } {
    foreach layer {M2 M3 M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
  }
  # The cells that an ECO added, highlighted over the box that holds them
  set area {}
  if { [info exists ::env(IMAGE_CELLS)] && $::env(IMAGE_CELLS) ne "" } {
    set block [ord::get_db_block]
    set box {}
    set handle [open $::env(IMAGE_CELLS)]
    foreach name [split [string trim [read $handle]] "\n"] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        error "no instance $name in the layout"
      }
      gui::highlight_inst $name 0
      set bbox [$inst getBBox]
      if { $box eq {} } {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr { min($x0, [$bbox xMin]) }] [expr { min($y0, [$bbox yMin]) }] \
          [expr { max($x1, [$bbox xMax]) }] [expr { max($y1, [$bbox yMax]) }]]
      }
    }
    close $handle
    set unit [$block getDbUnitsPerMicron]
    set margin 20
    lassign $box x0 y0 x1 y1
    set area [list -area [list [expr { $x0 / $unit - $margin }] [expr { $y0 / $unit - $margin }] \
      [expr { $x1 / $unit + $margin }] [expr { $y1 / $unit + $margin }]]]
  }
  save_image -width $::env(IMAGE_WIDTH) {*}$area $::env(IMAGE)
}
gui::show draw_top false
