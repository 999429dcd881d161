# Layout picture of a placed level, drawn from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LEVEL_DIR)/3_place.def
save_image -resolution 0.05 $::env(LEVEL_DIR)/reports/3_place.png
