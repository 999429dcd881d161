# Pictures of the top at one stage, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/$::env(STAGE_DEF)
file mkdir $::env(LEVEL_DIR)/reports

# The display controls act only inside the viewer, so the picture is drawn there.
set picture_script [file normalize $::env(LEVEL_DIR)/reports/picture_view.tcl]
set script [open $picture_script w]
puts $script {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.1 $::env(LEVEL_DIR)/reports/$::env(STAGE).png
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -resolution 0.1 $::env(LEVEL_DIR)/reports/$::env(STAGE)_power.png
}
close $script
gui::show "source $picture_script" false
file delete $picture_script
