# Synthesis of one level to a flat gate netlist

set level $env(LEVEL)
set out_dir $env(LEVEL_DIR)
set_thread_count $env(THREADS)

# libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers pair by name with the RTL and never hold their complement, so
# that the register checks of sign-off and the equivalence check can follow
# them. Constant and duplicate registers stay for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options [list -top $level]
foreach box $env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(RTL_FILES)
link_design $level

# Clock gates of the RTL stay, also one that is always enabled.
set gates [get_cells -quiet -hierarchical *u_icg]
puts "Clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Tie cells of the RTL (the revision number) stay as cells and are never
# propagated, so that a metal change can rewire them.
set ties [get_cells -quiet -hierarchical *u_tie_*]
puts "Tie cells kept: [llength $ties]"
if {[llength $ties]} {
  set_dont_touch $ties
}

if {$env(SDC_FILE) ne ""} {
  read_sdc -read_dir $env(SDC_READ_DIR) $env(SDC_FILE)
}

synthesize -effort high -stages $out_dir/synth_stages

report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_estimate > $out_dir/reports/synth_estimate.txt
write_netlist $out_dir/synth.v
