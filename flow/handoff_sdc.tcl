# Hand-off constraints of a routed level in one mode at one corner, as plain SDC, and its timing

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_def $level_dir/final.def

# Constraints as sign-off reads them
#
# Sign-off reads the parasitics first and then the constraints, one corner a
# session, so the reference pin of each port budget is the register nearest
# the mean arrival at this corner on extracted wires. It also sets
# SIGNOFF_MODE, and the partitions hold scan_en low in their functional mode
# only then.
set spef $level_dir/views/${level}_$corner.spef
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC_FILE)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$status || [regexp {not found|does nothing|matches nothing|ERROR} $log]} {
  error "constraints $::env(SDC_FILE) do not read cleanly: $message"
}
set_propagated_clock [all_clocks]

# A load set after the parasitics counts only once they are read again.
read_spef $spef

# Plain copy
set output $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $output.written
set source [open $output.written]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^# (generated-by|libraries):}]
close $source
file delete $output.written

set scan_case [dict get {func 0 shift 1} $mode]
if {[lsearch -exact $lines "set_case_analysis $scan_case \[get_ports {scan_en}\]"] < 0} {
  error "$level $mode constraints do not hold scan_en at $scan_case"
}
foreach line $lines {
  if {[regexp {^\s*source\M|env\(|(^|[\s\{"])(/|~|\.\./)} $line]} {
    error "$level $mode constraints name something outside the level: $line"
  }
}

set name [file tail $output]
set copy [open $output.partial w]
puts $copy "# $level, $mode mode, $corner corner: the constraints as sign-off reads them, written out from the routed layout"
puts -nonewline $copy [join $lines "\n"]
close $copy
file rename -force $output.partial $output
puts "$name: [llength [lsearch -all -regexp $lines {^set_(input|output)_delay}]] port delays"

# Timing report, at the corners that have one
if {![info exists ::env(REPORT_FILE)] || $::env(REPORT_FILE) eq ""} {
  exit
}
set report $::env(REPORT_FILE)
sta::redirect_file_begin $report.partial
puts "level $level, mode $mode, corner $corner"
puts "layout $level_dir/final.def, parasitics $spef, constraints $name from $::env(SDC_FILE)"
puts [format "setup_wns_ps %.3f" [worst_slack -max]]
puts [format "setup_tns_ps %.3f" [total_negative_slack -max]]
puts [format "hold_wns_ps %.3f" [worst_slack -min]]
puts [format "hold_tns_ps %.3f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
sta::redirect_file_end
file rename -force $report.partial $report
puts "[file tail $report]: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
