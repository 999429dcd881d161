# Views of a level for the level above: abstract LEF, or one corner's Liberty

source flow/common.tcl

set view $::env(VIEW)
set views_dir $level_dir/views
file mkdir $views_dir

# Views come from the routed database, the only one with the level's clock
# tree and extracted wires.
set stage final
if {![file exists $level_dir/final.odb]} {
  error "no routed database of $level in $level_dir"
}
puts "Views from $stage.odb"

if {$view eq "lef"} {
  read_db $level_dir/$stage.odb
  write_spares_table $views_dir/${level}_spares.txt $spare_extra_cells $stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.partial

  # The writer's version banner is dropped, so that the view changes only
  # with the layout and equals its copy committed under views/.
  set source [open $views_dir/$level.lef.partial]
  set lines [split [read $source] "\n"]
  close $source
  set copy [open $views_dir/$level.lef.new w]
  puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^# generated-by:}] "\n"]
  close $copy
  file delete $views_dir/$level.lef.partial
  file rename -force $views_dir/$level.lef.new $views_dir/$level.lef
} else {
  # The port driver would count into every arc of the model, so the view is
  # timed from a copy of the constraints without set_driving_cell.
  set source [open $::env(SDC_FILE)]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set sdc $views_dir/${level}_views.sdc
  set copy [open $sdc w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $copy

  read_libraries $view
  read_db $level_dir/$stage.odb
  set ::clock_tree_built 1
  read_sdc_checked $sdc
  set_propagated_clock [all_clocks]
  read_spef $views_dir/${level}_$view.spef
  write_timing_model -library_name ${level}_$view $views_dir/${level}_$view.lib.partial
  file rename -force $views_dir/${level}_$view.lib.partial $views_dir/${level}_$view.lib
}
