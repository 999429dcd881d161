# Metal-only change of the top: spare cells rewired on the ECO revision's routed database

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
source_hook metal

set block [ord::get_db_block]
set start_cells [cell_record]
set start_wires [wire_record]
set reports $level_dir/reports
set work_dir $level_dir/work
file mkdir $reports $work_dir

# pin changes
write_netlist_dump $work_dir/base_netlist.tsv {}
set lib_options {}
foreach lib $::env(LIBS_SS) {
  lappend lib_options --lib $lib
}
exec $::env(PYTHON) flow/eco/metal_nets.py --base $work_dir/base_netlist.tsv --map $::env(METAL_MAP) \
  {*}$lib_options --hold $scan_enable=0 --out $work_dir/patch.tsv --report $work_dir/mapping.txt \
  >@ stdout 2>@ stderr

# The routes of the touched nets are updated in one incremental session. Every
# other net is then held as special wiring while the detailed router runs,
# because the router moves the wires of untouched nets where it needs their
# tracks.
# The spares and the revision ties are dont_touch in the base, so that no
# repair takes them; the cells and nets that the patch names are freed while
# it is applied and held again after.
set guarded {}
set channel [open $work_dir/patch.tsv]
foreach line [split [string trimright [read $channel]] \n] {
  lassign [split $line \t] kind inst_name pin net_name
  if {$kind ni {connect disconnect}} {
    continue
  }
  set objects [list [$block findInst $inst_name]]
  if {$kind eq "connect"} {
    lappend objects [$block findNet $net_name]
  }
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
}
close $channel

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route -start_incremental
set removed [apply_patch $work_dir/patch.tsv]
foreach object [lsort -unique $guarded] {
  $object setDoNotTouch 1
}
if {[llength $::eco_cells] || $removed} {
  fail_check "the pin changes add [llength $::eco_cells] and remove $removed cells"
}
set touched $::eco_nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts "Pin changes: [dict size $touched] nets touched"

set held_names {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend held_names [$net getName]
  }
}
set held [hold_nets $held_names]
lassign [split $routing_layers -] bottom_layer top_layer
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
release_nets $held
set ::eco_routed $touched
set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Where violations remain, the ECO stage's retries route the touched nets
# again, with their neighbours at the markers. Every net that the router gets
# counts as rerouted; all others must keep their wires.
if {$drc_count} {
  puts "Incremental routing left $drc_count violations"
  set drc_count [route_nets [dict keys $touched] [dict create] $routing_layers $clock_routing_layers \
    $reports/route_drc.rpt]
}
if {$drc_count} {
  fail_check "$drc_count violations left by the router"
}

# Every cell stays as it was, so the rows keep their fill.
check_placement -verbose -report_file_name $reports/final_legality.txt
check_macros $macro_orientations
check_supplies {VDD VSS} final
check_partition_keepouts $macro_halo_x $macro_halo_y
set antennas [check_antennas -report_file $reports/final_antenna.txt]

set fill_masters {}
foreach flavor {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_db $level_dir/final.odb.partial
write_def $level_dir/final.def.partial
write_verilog -remove_cells [concat $tap_master $fill_masters] $level_dir/final.v.partial

# Extracted timing; the shift mode is timed in a session of its own.
set views_dir $level_dir/views
file mkdir $views_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF TT} {
  write_spef $views_dir/${level}_$corner.spef.partial
}
foreach corner {SS FF} {
  read_spef -corner $corner $views_dir/${level}_$corner.spef.partial
}

define_path_groups
set channel [open $work_dir/mapping.txt]
set mapping [split [string trimright [read $channel]] \n]
close $channel
set spares_used [lmap line [lsearch -all -inline $mapping {spare *}] {lindex $line 1}]
set changed_pins [get_pins [lmap name $spares_used {string cat $name /*}]]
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
  puts "paths through the spare cells in use"
  report_checks -path_delay max -corner SS -through $changed_pins -group_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -corner FF -through $changed_pins -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set setup_changed [worst_slack_through $changed_pins max SS]
set hold_changed [worst_slack_through $changed_pins min FF]
write_report $reports/final_summary.txt {
  puts "level $level"
  puts "mode func"
  dict for {corner values} $figures {
    lassign $values wns tns hold
    puts [format "wns_ps_%s %.1f" $corner $wns]
    puts [format "tns_ps_%s %.1f" $corner $tns]
    puts [format "hold_wns_ps_%s %.1f" $corner $hold]
  }
  puts "nets_touched [dict size $touched]"
  puts "drc $drc_count"
  puts "antennas $antennas"
}

# Figures against the start database
set changes [cell_changes $start_cells [cell_record]]
lassign [wire_changes $start_wires [wire_record] $::eco_routed] rerouted disturbed
lassign [dict get $figures SS] wns_ss tns_ss
set hold_ff [lindex [dict get $figures FF] 2]
write_report $reports/metal_step.txt {
  puts "step metal"
  puts "change $::env(METAL_PATCH)"
  puts "start $::env(BASE_DIR)/final.odb"
  foreach kind {added removed resized moved} {
    puts "cells_$kind [llength [dict get $changes $kind]]"
  }
  puts "spares_used [llength $spares_used]"
  puts "nets_touched [dict size $touched]"
  puts "nets_given_to_router [dict size $::eco_routed]"
  puts "nets_rerouted [llength $rerouted]"
  puts "held_nets_changed [llength $disturbed]"
  puts "router_violations $drc_count"
  puts [format "wns_ps_SS %.1f" $wns_ss]
  puts [format "hold_wns_ps_FF %.1f" $hold_ff]
  puts [format "changed_paths_setup_ps_SS %.1f" $setup_changed]
  puts [format "changed_paths_hold_ps_FF %.1f" $hold_changed]
  foreach line $mapping {
    puts "  $line"
  }
  foreach name [lsort $disturbed] {
    puts "  held net changed $name"
  }
}
set run [expr {[info exists ::env(METAL_RUN)] && $::env(METAL_RUN) ne "" ? $::env(METAL_RUN) : "metal"}]
set note [format "metal (%s): %d spares; %d nets touched; no cell added, removed, resized or moved" \
  $::env(METAL_PATCH) [llength $spares_used] [dict size $touched]]
write_report $reports/runs_row.csv {
  puts [join [list $run fxdm_top-metal metal [format %.1f $wns_ss] [format %.1f $tns_ss] [format %.1f $hold_ff] \
    {} $drc_count {} $::env(ECO_COMMIT) $note] ,]
}

check_metal_only $changes $disturbed

# Timing is repaired only on spare buffers and inverters or by routing
# again, which this step does not do by itself: a miss stops it.
if {$setup_changed < 0 || $hold_changed < 0} {
  fail_check [format "paths through the spare cells miss: setup %.1f ps at SS, hold %.1f ps at FF" \
    $setup_changed $hold_changed]
}

foreach file [list final.odb final.v views/${level}_SS.spef views/${level}_FF.spef views/${level}_TT.spef final.def] {
  file rename -force $level_dir/$file.partial $level_dir/$file
}
