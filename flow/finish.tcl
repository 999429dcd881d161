# Final stage: fill, final database and netlist, extracted timing at SS and FF

source flow/common.tcl
source flow/report.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $level_dir/5_route.odb
source $platform_dir/setRC.tcl
source_hook finish

# Fill every gap of the rows, in the flavor of the cells beside it; the taps
# stay where they are.
set fill_masters {}
foreach flavor {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_masters
global_connect

# checks
check_placement -verbose -report_file_name $level_dir/reports/final_legality.txt
check_macros $macro_orientations
check_supplies {VDD VSS} final
check_spares_held $level_dir/reports/spares_placed.txt
set antennas [check_antennas -report_file $level_dir/reports/final_antenna.txt]

# Every site of every row must hold a cell: no gap is left unfilled.
set block [ord::get_db_block]
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  set spans [expr {[dict exists $by_row [$box yMin]] ? [dict get $by_row [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $reach} {
      incr gaps
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < [$box xMax]} {
    incr gaps
  }
}
if {$gaps} {
  fail_check "$gaps gaps left in the rows after fill"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $level_dir/final.odb.partial
write_def $level_dir/final.def.partial
write_verilog -remove_cells [concat $tap_master $fill_masters] $level_dir/final.v.partial

# extracted timing; the platform has one set of extraction rules for all corners
set views_dir $level_dir/views
file mkdir $views_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF TT} {
  write_spef $views_dir/${level}_$corner.spef.partial
}

# The constraints follow the extraction, as in sign-off, so that the port
# delays count from the register nearest the mean on the extracted wires. The
# parasitics are read once more after them, since a load that the
# constraints set is timed wrongly until then.
foreach corner {SS FF} {
  read_spef -corner $corner $views_dir/${level}_$corner.spef.partial
}
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $views_dir/${level}_$corner.spef.partial
}
write_sdc $views_dir/$level.sdc.partial

# Each corner is reported with the output delays moved by its own spread.
set references [output_references]
set figures [dict create]
define_path_groups
write_report $level_dir/reports/final_timing.txt {
  foreach corner {SS FF} {
    set moved [match_output_references $references $corner]
    puts "corner $corner, $moved output delays moved to their reference pins' sign-off arrival"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    if {$corner eq "SS"} {
      report_checks -path_delay max -corner SS -group_path_count 1 -fields {slew capacitance fanout}
    } else {
      report_checks -path_delay min -corner FF -group_path_count 1
    }
    dict set figures $corner [list [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew -corner SS
  report_clock_skew -corner FF
}
write_report $level_dir/reports/clock_latency.txt {
  puts "stage final, extracted parasitics"
  foreach corner {SS FF} {
    puts [format "mean_latency_ps_%s %.1f" $corner [mean_clock_arrival core_clk $corner]]
  }
  foreach corner {SS FF} {
    report_clock_latency -corner $corner
  }
}
write_report $level_dir/reports/final_summary.txt {
  puts "level $level"
  dict for {corner values} $figures {
    lassign $values wns tns hold
    puts [format "wns_ps_%s %.1f" $corner $wns]
    puts [format "tns_ps_%s %.1f" $corner $tns]
    puts [format "hold_wns_ps_%s %.1f" $corner $hold]
  }
  puts "antennas $antennas"
  set fill 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr fill
    }
  }
  dict for {kind count} [cell_counts] {
    if {$kind eq "total"} {
      set count [expr {$count - $fill}]
    }
    puts "cells_$kind $count"
  }
  puts "cells_fill $fill"
  puts [format "cell_utilization %.4f" [start_utilization $macro_halo_x $macro_halo_y]]
  report_design_area
}

foreach file [list final.odb final.v views/$level.sdc \
    views/${level}_SS.spef views/${level}_FF.spef views/${level}_TT.spef final.def] {
  file rename -force $level_dir/$file.partial $level_dir/$file
}
file copy -force $level_dir/final.v $views_dir/$level.v
