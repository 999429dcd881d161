# Top routing stage: global route, repair on its wires, antennas, detailed route

source flow/common.tcl
source flow/report.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $level_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The port delays count from the register nearest the mean arrival, so the
# constraints are read once the wires have an estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
source_hook route

# global route
set_global_routing_layer_adjustment $routing_layers 0.2
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $level_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
match_output_references [output_references] {SS FF}
set global_wns [worst_slack -max -corner SS]
set global_hold [worst_slack -min -corner FF]

# Repair what the global routes broke, then route the changed nets again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set skipped_outputs [get_ports $hold_repair_skipped_ports]
set_false_path -hold -to $skipped_outputs
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
# The input delays now count from the reference pin on estimated wires, which
# arrives about 5 ps later at FF than the one on ideal wires did, so the
# margin takes those 5 ps on openly.
repair_timing -hold -hold_margin 17 -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_path_exceptions -hold -to $skipped_outputs
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_report $level_dir/reports/route_global.txt {
  foreach corner {SS FF} {
    puts [format "%s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_checks -path_delay max -corner SS -group_path_count 1
  report_checks -path_delay min -corner FF -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# antennas
set antennas [check_antennas -report_file $level_dir/reports/route_antenna_global.txt]
if {$antennas} {
  repair_antennas -jumper_only
}

# detailed route
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $level_dir/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $level_dir/reports/route_antenna.txt]

# checks
set counts {}
foreach report {route_congestion.rpt route_drc.rpt} {
  set count 0
  if {[file exists $level_dir/reports/$report]} {
    set channel [open $level_dir/reports/$report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  lappend counts $count
}
lassign $counts overflow_edges drc_count
check_placement -verbose -report_file_name $level_dir/reports/route_legality.txt
check_supplies {VDD VSS} route

write_report $level_dir/reports/route_summary.txt {
  puts "level $level"
  puts [format "global_wns_ps_SS %.1f" $global_wns]
  puts [format "global_hold_ps_FF %.1f" $global_hold]
  foreach corner {SS FF} {
    puts [format "wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts [format "tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
  }
  puts "overflow_edges $overflow_edges"
  puts "drc $drc_count"
  puts "antennas $antennas"
  dict for {kind count} [cell_counts] {
    puts "cells_$kind $count"
  }
  puts [format "cell_utilization %.4f" [start_utilization $macro_halo_x $macro_halo_y]]
  report_design_area
}
if {$drc_count} {
  fail_check "$drc_count violations left by the router"
}

write_db $level_dir/5_route.odb.partial
file rename -force $level_dir/5_route.odb.partial $level_dir/5_route.odb
