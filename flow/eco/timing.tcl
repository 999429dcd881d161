# Timing of the ECO revision in one mode, from its extracted parasitics

source flow/common.tcl
source flow/report.tcl

set mode $::env(MODE)
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $level_dir/final.odb

# Constraints on the extracted wires and output delays moved corner by
# corner, as in the final stage of the base
foreach corner {SS FF} {
  read_spef -corner $corner $level_dir/views/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $level_dir/views/${level}_$corner.spef
}

define_path_groups
set references [output_references]
set figures [dict create]
write_report $level_dir/reports/timing_$mode.txt {
  foreach corner {SS FF} {
    set moved [match_output_references $references $corner]
    puts "corner $corner, $moved output delays moved to their reference pins' sign-off arrival"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    dict set figures $corner [list [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_checks -path_delay min -corner FF -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $level_dir/reports/summary_$mode.txt {
  puts "mode $mode"
  dict for {corner values} $figures {
    lassign $values wns tns hold
    puts [format "wns_ps_%s %.1f" $corner $wns]
    puts [format "tns_ps_%s %.1f" $corner $tns]
    puts [format "hold_wns_ps_%s %.1f" $corner $hold]
  }
}
