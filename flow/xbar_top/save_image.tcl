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
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_top false
