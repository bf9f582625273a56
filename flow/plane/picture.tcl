set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "4_place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram7_256x32.lef \
  $::env(PLANE_PART_VIEWS)/xbar_part.lef] {
  read_lef $lef
}
read_def $build/$stage.def

# cells and macros only, without the grid and the routing layers
set picture [file normalize $build/[expr {$stage eq "4_place" ? "place" : $stage}].png]
gui::show [join [list \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Misc/Instances/*" visible true} \
  "save_image -resolution 0.25 $picture"] "\n"] false
