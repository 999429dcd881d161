# Top final stage: the shared final stage, then the clock arrivals on extracted wires

source flow/finish.tcl
source flow/fxdm_top_deep/partitions.tcl
source flow/fxdm_top_deep/clock.tcl

check_port_buffers

# The tree stage's estimate follows, for comparison.
set arrivals_file $level_dir/reports/clock_arrivals.txt
write_clock_arrivals $arrivals_file "final, extracted parasitics" $cts_clock [partition_roles] $cts_leads \
  [partition_insertions $cts_insertion]
set estimate_file $level_dir/reports/clock_arrivals_cts.txt
if {[file exists $estimate_file]} {
  set source [open $estimate_file]
  set estimate [read $source]
  close $source
  set channel [open $arrivals_file a]
  puts $channel "\n$estimate"
  close $channel
}
