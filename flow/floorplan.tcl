# Floorplan stage: outline, macros, pins, taps, power grid and scan flops

source flow/common.tcl

read_physical
read_libraries SS
read_verilog $level_dir/synth.v
link_design $level
read_sdc_checked $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source_hook floorplan

source flow/$level/floorplan.tcl

source flow/$level/pdn.tcl
pdngen

swap_scan_flops $scan_enable

# checks
check_macros $macro_orientations
check_supplies {VDD VSS} floorplan
set utilization [start_utilization $macro_halo_x $macro_halo_y]
puts [format "Start utilization: %.1f%% (target %.1f%%)" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
if {abs($utilization - $start_utilization) > 0.01} {
  fail_check "start utilization [format %.3f $utilization] is off the target $start_utilization"
}
write_report $level_dir/reports/floorplan.txt {
  report_design_area
  puts [format "start_utilization %.4f" $utilization]
}

write_def $level_dir/2_floorplan.def
write_db $level_dir/2_floorplan.odb.partial
file rename -force $level_dir/2_floorplan.odb.partial $level_dir/2_floorplan.odb
