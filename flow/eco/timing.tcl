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
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $level_dir/views/${level}_$corner.spef
}

define_path_groups
write_report $level_dir/reports/timing_$mode.txt {
  foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
  }
  report_checks -path_delay min -corner FF -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $level_dir/reports/summary_$mode.txt {
  puts "mode $mode"
  foreach corner {SS FF} {
    puts [format "wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts [format "tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
  }
}
