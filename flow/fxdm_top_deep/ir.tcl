# Static drop estimate of the routed top with the partitions' planned power

source flow/common.tcl
source flow/fxdm_top_deep/partitions.tcl

read_libraries TT
read_db $level_dir/5_route.odb
read_sdc_checked $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# The partitions draw what the plan counts for them, and the top's own
# cells what the default activity gives. The grid is fed over its M7 straps,
# which are the top's supply pins.
dict for {role inst} [partition_roles] {
  set kind [expr {$role eq "demux" ? "demux" : "member"}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_power_mw $kind] / 1000.0}]
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
write_report $level_dir/reports/ir_estimate.txt {
  analyze_power_grid -net VDD -source_type FULL
  analyze_power_grid -net VSS -source_type FULL
}

set channel [open $level_dir/reports/ir_estimate.txt]
set drops [regexp -all -inline {Percentage drop\s*:\s*([0-9.]+)} [read $channel]]
close $channel
if {[llength $drops] != 4} {
  fail_check "no drop figure for each supply net in $level_dir/reports/ir_estimate.txt"
}
foreach {match drop} $drops net {VDD VSS} {
  puts [format "IR drop estimate: %s %.2f%% against the top's share of %.1f%%" $net $drop $ir_share_pct]
}
