# ECO of the top: the new revision's cones on the base revision's routed database

source flow/common.tcl
source flow/report.tcl
source flow/fxdm_top/partitions.tcl
source flow/eco/procs.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BASE_DIR)/final.odb
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
source_hook eco

set block [ord::get_db_block]
set base_counts [logic_counts]
set start_cells [cell_record]
set start_wires [wire_record]
set reports $level_dir/reports
file mkdir $reports

# M6 and M7 carry the power straps and the wires across the partitions. No
# shape there of a net that the change leaves alone may move, so every such
# net keeps its wires, and no gate on such a net is removed.
set frozen_layers {M6 V6 M7}
set repair_rounds 3
set ::eco_routed [dict create]
set frozen_before [layer_shapes $frozen_layers]

# cone comparison
set work_dir $level_dir/work
file mkdir $work_dir
write_netlist_dump $work_dir/base_netlist.tsv $frozen_before
set keep_options [list --keep {scan_in[[]*[]]}]
foreach ports [concat [dict values $scan_chains] [dict values $partition_chains]] {
  foreach port [concat {*}$ports] {
    lappend keep_options --keep $port
  }
}
set lib_options {}
foreach lib $::env(LIBS_SS) {
  lappend lib_options --lib $lib
}
exec $::env(PYTHON) flow/eco/cones.py --base $work_dir/base_netlist.tsv --new $::env(ECO_NETLIST) --top $level \
  {*}$lib_options {*}$keep_options --hold $scan_enable=0 --buffer $buffer_master --out $work_dir/patch.tsv \
  >@ stdout 2>@ stderr

# netlist patch
set removed [apply_patch $work_dir/patch.tsv]
puts "Patch: [llength $::eco_cells] cells added, $removed removed"

# A new mux status register stands in the column of the others, beside the
# west pins, as they do.
set column {}
foreach inst [$block getInsts] {
  foreach pattern $mux_register_cells {
    if {[string match $pattern [$inst getName]] && [lsearch -exact $::eco_cells $inst] < 0} {
      lappend column [box_center [$inst getBBox]]
    }
  }
}
foreach inst $::eco_cells {
  foreach pattern $mux_register_cells {
    if {[string match $pattern [$inst getName]] && [llength $column]} {
      set xs [lmap place $column {lindex $place 0}]
      set ys [lmap place $column {lindex $place 1}]
      dict set ::eco_targets [$inst getName] [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
}

# Placement, with every other cell locked. No new cell may stand under the
# lowest wires of a net with frozen wires, which would shut its pins in, nor
# on the landing of any via, which would short to it. Nor may it stand under a
# pair of M7 straps, whose via stacks down to the M2 rails take tracks on M3
# to M6 there: beside the register file the router left shorts under such a
# pair.
set frozen_names {}
set other_names {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $::eco_nets $name] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $frozen_before $name]} {
    lappend frozen_names $name
  } else {
    lappend other_names $name
  }
}
set blockers [concat [wire_boxes $frozen_names {M1 M2} $::eco_targets 40] \
  [wire_boxes $other_names {M1} $::eco_targets 40] [supply_boxes {VDD VSS} M7 $::eco_targets 40]]
remove_fillers
set locked [lock_cells $::eco_cells]
place_at_targets $::eco_cells $::eco_targets
legalize_cells $::eco_cells $blockers 2
join_clock_leaves $::eco_clock_candidates $::eco_flops $frozen_before
join_scan_chains $::eco_flops $frozen_before
global_connect

# Setup and electrical repair of the new paths on estimated wires, and the
# repair's own cells placed the same way
estimate_parasitics -placement
set ::eco_cells [concat $::eco_cells [repair_new_logic $::eco_cells $::eco_nets [list design {} setup $setup_margin]]]
set ::eco_nets [dict merge $::eco_nets [cell_nets $::eco_cells]]
legalize_cells $::eco_cells $blockers 2
unlock_cells $locked
global_connect

# Routing. The changed nets lose their wires, and so do the nets whose wires
# cross a new cell low enough to block its pins. All others are held as they
# are. The channel between the member row and the demux has too few free
# tracks on M2 to M5 once the partitions' wires are held, so the rerouted nets
# may take free tracks on M6 and M7 too.
set rerouted $::eco_nets
foreach name [nets_over_boxes $other_names {M2 M3} [cell_boxes $::eco_cells] 0.2] {
  dict set rerouted $name 1
}
set drc_count [route_nets [dict keys $rerouted] $frozen_before $routing_layers $clock_routing_layers \
  $reports/route_drc.rpt]
if {$drc_count} {
  fail_check "$drc_count violations left by the router"
}

# Setup and hold repair of the new paths on extracted wires, where the
# estimate fell short. The nets that it changes are routed again, for a few
# rounds at most. Setup aims further than on estimated wires, because each
# round routes those nets anew.
set routed_setup_margin 50
for {set round 1} {$round <= $repair_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {SS FF} {
    write_spef $work_dir/routed_$corner.spef
    read_spef -corner $corner $work_dir/routed_$corner.spef
  }
  set eco_pins [get_pins -quiet [lmap inst $::eco_cells {string cat [$inst getName] /*}]]
  set setup_slack [worst_slack_through $eco_pins max SS]
  set hold_slack [worst_slack_through $eco_pins min FF]
  puts [format "Round %d: worst slack through the new cells %.1f ps at SS, hold %.1f ps at FF" $round \
    $setup_slack $hold_slack]
  set steps {}

  # Slews are repaired once more on the extracted wires, with the margin of
  # the base: the estimate read the scan enable nets that took the new flops
  # below the limit where sign-off's extraction read them over it.
  if {$round == 1} {
    dict set steps design {}
  }
  if {$setup_slack < 0} {
    dict set steps setup $routed_setup_margin
  }
  if {$hold_slack < 0} {
    dict set steps hold $hold_margin
  }
  if {![dict size $steps]} {
    break
  }
  set masters [lmap inst $::eco_cells {[$inst getMaster] getName}]
  set locked [lock_cells $::eco_cells]
  set added [repair_new_logic $::eco_cells $::eco_nets $steps]
  set changed_cells $added
  foreach inst $::eco_cells master $masters {
    if {[[$inst getMaster] getName] ne $master} {
      lappend changed_cells $inst
    }
  }
  puts "Repair on extracted wires: [llength $added] cells added, [llength $changed_cells] changed"
  set ::eco_cells [concat $::eco_cells $added]
  set ::eco_nets [dict merge $::eco_nets [cell_nets $added]]
  set relocked [lock_cells $changed_cells]
  legalize_cells $changed_cells $blockers 2
  unlock_cells $relocked
  unlock_cells $locked
  global_connect
  if {![llength $changed_cells]} {
    break
  }
  set again [cell_nets $changed_cells]
  foreach name [nets_over_boxes $other_names {M2 M3} [cell_boxes $changed_cells] 0.2] {
    dict set again $name 1
  }
  set rerouted [dict merge $rerouted $again]
  set drc_count [route_nets [dict keys $again] $frozen_before $routing_layers $clock_routing_layers \
    $reports/route_drc.rpt]
  if {$drc_count} {
    fail_check "$drc_count violations left by the router"
  }
}

# Frozen layers. The held nets must have kept every shape there. A net with
# shapes there whose pins the change itself moves is routed anew like any
# changed net, and is listed with what the rerouted nets now have there.
set frozen_after [layer_shapes $frozen_layers]
set moved {}
set changed_frozen {}
foreach name [moved_nets $frozen_before $frozen_after] {
  if {[dict exists $::eco_routed $name]} {
    lappend changed_frozen $name
  } else {
    lappend moved $name
  }
}
set new_shapes {}
foreach name [dict keys $frozen_after] {
  if {![dict exists $frozen_before $name]} {
    lappend new_shapes $name
  }
}
write_report $reports/frozen_layers.txt {
  puts "held nets whose shapes on [join $frozen_layers {, }] moved: [llength $moved]"
  foreach name $moved {
    puts "  moved $name"
  }
  puts "changed nets with start shapes on [join $frozen_layers {, }], routed anew: [llength $changed_frozen]"
  foreach name $changed_frozen {
    puts "  changed $name"
  }
  puts "rerouted nets with new shapes on [join $frozen_layers {, }]: [llength $new_shapes]"
  foreach name $new_shapes {
    puts "  new $name"
  }
}
if {[llength $moved]} {
  fail_check "[llength $moved] nets lost shapes on [join $frozen_layers {, }]"
}
puts "Frozen layers: no held net moved, [llength $changed_frozen] changed nets routed anew there,\
  [llength $new_shapes] rerouted nets have new shapes there"

# Fill every gap of the rows, in the flavor of the cells beside it.
set fill_masters {}
foreach flavor {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_masters
global_connect

# checks
check_placement -verbose -report_file_name $reports/final_legality.txt
check_macros $macro_orientations
check_supplies {VDD VSS} final
check_partition_keepouts $macro_halo_x $macro_halo_y
set antennas [check_antennas -report_file $reports/final_antenna.txt]

write_db $level_dir/final.odb.partial
write_def $level_dir/final.def.partial
write_verilog -remove_cells [concat $tap_master $fill_masters] $level_dir/final.v.partial

# Extracted timing. The shift mode is timed from these parasitics in a
# session of its own.
set views_dir $level_dir/views
file mkdir $views_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF TT} {
  write_spef $views_dir/${level}_$corner.spef.partial
}
foreach corner {SS FF} {
  read_spef -corner $corner $views_dir/${level}_$corner.spef.partial
}

# Output delays against a reference pin are moved to the arrivals that
# sign-off takes, corner by corner, as in the final stage of the base.
define_path_groups
set eco_pins [get_pins -quiet [lmap inst $::eco_cells {string cat [$inst getName] /*}]]
set references [output_references]
set figures [dict create]
write_report $reports/final_timing.txt {
  foreach corner {SS FF} {
    set moved [match_output_references $references $corner]
    puts "corner $corner, $moved output delays moved to their reference pins' sign-off arrival"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    dict set figures $corner [list [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "paths through the new cells"
  report_checks -path_delay max -corner SS -through $eco_pins -group_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -corner FF -through $eco_pins -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set eco_counts [logic_counts]
write_report $reports/final_summary.txt {
  puts "level $level"
  puts "mode func"
  dict for {corner values} $figures {
    lassign $values wns tns hold
    puts [format "wns_ps_%s %.1f" $corner $wns]
    puts [format "tns_ps_%s %.1f" $corner $tns]
    puts [format "hold_wns_ps_%s %.1f" $corner $hold]
  }
  puts "eco_cells_added [llength $::eco_cells]"
  puts "eco_cells_removed $removed"
  puts "eco_nets_changed [dict size $::eco_nets]"
  puts "nets_rerouted [dict size $rerouted]"
  puts "eco_nets_on_frozen_layers [llength $new_shapes]"
  puts "drc $drc_count"
  puts "antennas $antennas"
  dict for {kind count} $eco_counts {
    puts "cells_$kind $count (base [dict get $base_counts $kind])"
  }
}

# Figures of this step alone, against its start database. The limits hold
# for each change: at most 300 cells added and 1% of the top's cells moved,
# and no partition, tap or other fixed cell touched.
set step $::env(ECO_STEP)
set end_cells [cell_record]
set changes [cell_changes $start_cells $end_cells]
set top_cells 0
dict for {name record} $start_cells {
  if {[lindex $record end] eq "cell"} {
    incr top_cells
  }
}
set moved_pct [expr {100.0 * [llength [dict get $changes moved]] / $top_cells}]
set end_wires [wire_record]
set nets_rerouted 0
dict for {name items} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $items} {
    incr nets_rerouted
  }
}
set nets_removed 0
foreach name [dict keys $start_wires] {
  if {![dict exists $end_wires $name]} {
    incr nets_removed
  }
}
set fixed_touched {}
foreach kind {removed resized moved} {
  foreach name [dict get $changes $kind] {
    if {[lindex [dict get $start_cells $name] end] eq "fixed"} {
      lappend fixed_touched "$name ($kind)"
    }
  }
}
lassign [dict get $figures SS] wns_ss tns_ss
set hold_ff [lindex [dict get $figures FF] 2]
write_report $reports/eco_step.txt {
  puts "step $step"
  puts "patches $::env(ECO_PATCHES)"
  puts "start $::env(BASE_DIR)/final.odb"
  foreach kind {added removed resized moved} {
    puts "cells_$kind [llength [dict get $changes $kind]]"
  }
  puts "top_cells $top_cells"
  puts [format "cells_moved_pct %.3f" $moved_pct]
  puts "nets_rerouted $nets_rerouted"
  puts "nets_removed $nets_removed"
  puts "nets_given_to_router [dict size $::eco_routed]"
  puts "router_violations $drc_count"
  puts [format "wns_ps_SS %.1f" $wns_ss]
  puts [format "hold_wns_ps_FF %.1f" $hold_ff]
  foreach kind {added removed resized moved} {
    foreach name [lsort [dict get $changes $kind]] {
      set record [expr {$kind eq "removed" ? $start_cells : $end_cells}]
      puts "  $kind $name [lindex [dict get $record $name] 0]"
    }
  }
}
set run [expr {[info exists ::env(ECO_RUN)] && $::env(ECO_RUN) ne "" ? "$::env(ECO_RUN)-$step" : "eco-$step"}]
set note [format "%s (%s): %d cells added; %d removed; %d resized; %d moved (%.2f%%); %d nets rerouted" \
  $step [join $::env(ECO_PATCHES) " "] [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]] $moved_pct $nets_rerouted]
write_report $reports/runs_row.csv {
  puts [join [list $run fxdm_top-eco eco-$step [format %.1f $wns_ss] [format %.1f $tns_ss] [format %.1f $hold_ff] \
    {} $drc_count {} $::env(ECO_COMMIT) $note] ,]
}
if {[llength [dict get $changes added]] > 300} {
  fail_check "$step adds [llength [dict get $changes added]] cells, more than 300"
}
if {$moved_pct > 1.0} {
  fail_check [format "%s moves %.2f%% of the top's cells, more than 1%%" $step $moved_pct]
}
if {[llength $fixed_touched]} {
  fail_check "$step changes fixed cells: [join [lrange $fixed_touched 0 9] {, }]"
}

foreach file [list final.odb final.v views/${level}_SS.spef views/${level}_FF.spef views/${level}_TT.spef final.def] {
  file rename -force $level_dir/$file.partial $level_dir/$file
}
