# Timing of a routed level in one mode at one corner, from its extracted parasitics

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

# One corner a session, so that no corner's clock arrivals leak into another's
read_libraries $corner
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set spef $level_dir/views/${level}_$corner.spef
read_spef $spef

write_report $::env(REPORT_FILE).partial {
  puts "level $level, mode $mode, corner $corner"
  puts "database $level_dir/final.odb, parasitics $spef, constraints $::env(SDC_FILE)"
  puts [format "setup_wns_ps %.1f" [worst_slack -max]]
  puts [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew capacitance fanout}
  report_checks -path_delay min -fields {slew capacitance fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew
}
file rename -force $::env(REPORT_FILE).partial $::env(REPORT_FILE)
