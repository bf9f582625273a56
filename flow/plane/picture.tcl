set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/4_place.def"}]
set picture [file normalize [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/place.png"}]]
set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram7_256x32.lef \
  $::env(PLANE_PART_ABSTRACT)] {
  read_lef $lef
}
read_def $def

# placement: cells and macros only; routing: signal wires too, without the grid
set controls {}
if {$routing} {
  lappend controls {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false}
} else {
  lappend controls {gui::set_display_controls "Layers/*" visible false} \
    {gui::set_display_controls "Nets/*" visible false}
}
lappend controls {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Misc/Instances/*" visible true} \
  "save_image -resolution 0.25 $picture"
gui::show [join $controls "\n"] false
