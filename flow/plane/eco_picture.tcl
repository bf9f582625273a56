foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cell outlines only, with the touched nets and the used spare cells highlighted
set controls [list \
  {gui::set_display_controls "Nets/*" visible false} \
  {gui::set_display_controls "Layers/*" visible false}]
foreach net $::env(PICTURE_NETS) {
  lappend controls "select -type Net -name {$net} -highlight 0"
}
foreach cell $::env(PICTURE_CELLS) {
  lappend controls "select -type Inst -name {$cell} -highlight 1"
}
lappend controls "save_image -area {$::env(PICTURE_AREA)} -resolution 0.01 [file normalize $::env(PICTURE)]"
gui::show [join $controls "\n"] false
