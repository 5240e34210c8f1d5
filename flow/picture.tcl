# Layout picture of a saved stage, from its DEF
source flow/settings.tcl

set stage [setting PICTURE_STAGE place_detail]
set picture [setting PICTURE_FILE $place_dir/$stage.png]
set picture_def [setting PICTURE_DEF $place_dir/$stage.def]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $picture_def

# Cells, macros and pins, without the supply grid
# The display controls work only inside the window, which gui::show opens
# offscreen for the one command and closes again.
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width 1200 $::picture
}
gui::show draw_picture false
