# Top clock tree stage: trees of the top's registers, partition clock branches, repair

source flow/common.tcl
source flow/report.tcl
source flow/fxdm_top_deep/partitions.tcl
source flow/fxdm_top_deep/clock.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $level_dir/3_place.odb
read_sdc_checked $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set roles [partition_roles]
set insertions [partition_insertions $cts_insertion]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Branch buffers take loads off a net, or drive a new net of their own.
proc branch_buffer {master name input_net x y {loads {}}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # A net of the instance's name makes the written netlist illegal.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_branch_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

proc to_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The partition clock pins stay off the tree builder's trees and get
# branches of their own below.
set clock_net [[$block findBTerm $cts_clock] getNet]
dict for {role inst} $roles {
  [$inst findITerm $cts_clock] disconnect
}

# The platform prices clock wires at 51 ohm/um, a mix of the lower layers.
# The tree is routed on the upper ones, so it is priced as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set tree_options [list -buf_list $cts_buffer_list -root_buf $cts_root_buffer]
source_hook cts
clock_tree_synthesis {*}$tree_options
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Clock tree: the top's registers at %.1f ps on average at SS" [mean_clock_arrival $cts_clock SS]]

# Partition branches. Each partition clock pin gets a buffer of its own
# beside the clock pin, so that the trunk below sees the same load whichever
# stage a pin taps. A pin farther away than the reach gets a repeater at
# the near end of its partition as well: below the demux pin, or at the foot
# of the channel beside the member, on the side of the clock pin. The member
# clock pins face the die edge, so the last stretch to each runs along the
# strip between the member row and the die edge.
lassign [center [[$block findBTerm $cts_clock] getBBox]] port_x port_y
set bottom_row_y [expr {[$core yMin] + [to_dbu 0.27]}]

set member_boxes {}
foreach index {0 1 2 3} {
  lappend member_boxes [[dict get $roles member$index] getBBox]
}
set gaps [list [list [$core xMin] [[lindex $member_boxes 0] xMin]]]
foreach left [lrange $member_boxes 0 end-1] right [lrange $member_boxes 1 end] {
  lappend gaps [list [$left xMax] [$right xMin]]
}
lappend gaps [list [[lindex $member_boxes end] xMax] [$core xMax]]

proc repeater_point {clock role inst gaps port_x bottom_row_y halo} {
  lassign [center [[$inst findITerm $clock] getBBox]] pin_x pin_y
  if {[regexp {^member([0-9])$} $role -> index]} {
    set west [lindex $gaps $index]
    set east [lindex $gaps [expr {$index + 1}]]
    set west_x [expr {([lindex $west 0] + [lindex $west 1]) / 2}]
    set east_x [expr {([lindex $east 0] + [lindex $east 1]) / 2}]
    return [list [expr {abs($west_x - $port_x) < abs($east_x - $port_x) ? $west_x : $east_x}] $bottom_row_y]
  }
  list $pin_x [expr {[[$inst getBBox] yMin] - [to_dbu $halo] - [to_dbu 0.54]}]
}

set branch_buffers [dict create]
set repeaters 0
dict for {role inst} $roles {
  set buffer [branch_buffer $cts_branch_buffer clock_branch_$role $clock_net $port_x $bottom_row_y]
  set net [[$buffer findITerm Y] getNet]
  lassign [center [[$inst findITerm $cts_clock] getBBox]] pin_x pin_y
  if {abs($pin_x - $port_x) + abs($pin_y - $port_y) > [to_dbu $cts_branch_reach]} {
    lassign [repeater_point $cts_clock $role $inst $gaps $port_x $bottom_row_y $macro_halo_y] x y
    set repeater [branch_buffer $cts_branch_buffer clock_branch_${role}_repeater $net $x $y]
    set net [[$repeater findITerm Y] getNet]
    incr repeaters
  }
  [$inst findITerm $cts_clock] connect $net
  dict set branch_buffers $role $buffer
}
puts "Clock tree: $repeaters partition branches with a repeater"

# Each pin has a target: the top's mean arrival less the pin's lead. An
# offset is the arrival less the target, so negative is early.
set leads [pin_leads $roles $cts_leads $insertions SS]

proc branch_offsets {clock roles leads} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock SS]
  set offsets [dict create]
  dict for {role inst} $roles {
    set arrival [clock_arrival $clock [partition_clock_pin $inst $clock] SS]
    dict set offsets $role [expr {$arrival - $mean + [dict get $leads $role]}]
  }
  return $offsets
}

proc tap_branch {buffer net} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

# The trunk grows until its last stage is two stages later than the
# earliest pin needs. Its first stage gives the delay of a stage, and is
# removed again if no pin taps it.
proc extend_trunk {trunk_name delays_name needed clock master x y limit} {
  upvar $trunk_name trunk $delays_name delays
  while {[llength $trunk] < 2 || ([llength $trunk] <= $limit &&
         [lindex $delays end] < $needed + 2 * [lindex $delays end] / max(1, [llength $trunk] - 1))} {
    set stage [branch_buffer $master clock_trunk_[llength $trunk] [lindex $trunk end] $x $y]
    lappend trunk [[$stage findITerm Y] getNet]
    estimate_parasitics -placement
    set stage_delay [expr {[clock_arrival $clock [get_pins [$stage getName]/Y] SS] - \
      [clock_arrival $clock [get_pins [$stage getName]/A] SS]}]
    lappend delays [expr {[lindex $delays end] + $stage_delay}]
  }
  expr {[lindex $delays end] / max(1, [llength $trunk] - 1)}
}

# Each pin moves along the trunk until it is within half a stage of its
# target.
proc tap_pins {clock roles leads branch_buffers trunk stage_delay} {
  set offsets [branch_offsets $clock $roles $leads]
  set taps [dict create]
  dict for {role offset} $offsets {
    set tap [lsearch -exact $trunk [[[dict get $branch_buffers $role] findITerm A] getNet]]
    dict set taps $role [expr {max(0, min([llength $trunk] - 1, $tap - round($offset / $stage_delay)))}]
  }
  for {set round 0} {$round < 4} {incr round} {
    dict for {role tap} $taps {
      tap_branch [dict get $branch_buffers $role] [lindex $trunk $tap]
    }
    set offsets [branch_offsets $clock $roles $leads]
    set moved 0
    dict for {role offset} $offsets {
      set tap [dict get $taps $role]
      set next [expr {max(0, min([llength $trunk] - 1, $tap - round($offset / $stage_delay)))}]
      if {$next != $tap} {
        dict set taps $role $next
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  dict for {role tap} $taps {
    tap_branch [dict get $branch_buffers $role] [lindex $trunk $tap]
  }
  return $taps
}

# Only the pins on the clock pin's own net can come no earlier; the latest
# of them sets the delay at the root of the top's tree.
proc latest_at_root {offsets taps} {
  set latest 0.0
  dict for {role offset} $offsets {
    if {[dict get $taps $role] == 0} {
      set latest [expr {max($latest, $offset)}]
    }
  }
  return $latest
}

# A trunk of delay stages at the clock pin carries the pins that are early.
# While a pin on the clock pin's own net is late, the top's tree is held
# back by a stage at its root, as long as that brings the pin nearer its
# target.
set tree_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ni [dict values $branch_buffers]} {
    lappend tree_loads $iterm
  }
}
set trunk [list $clock_net]
set trunk_delays [list 0.0]
set root_cells {}
while 1 {
  set offsets [branch_offsets $cts_clock $roles $leads]
  set needed [expr {-min(0.0, [tcl::mathfunc::min {*}[dict values $offsets]])}]
  set stage_delay [extend_trunk trunk trunk_delays $needed $cts_clock $cts_delay_buffer $port_x $bottom_row_y \
    $cts_max_stages]
  set taps [tap_pins $cts_clock $roles $leads $branch_buffers $trunk $stage_delay]
  set latest [latest_at_root [branch_offsets $cts_clock $roles $leads] $taps]
  if {[info exists previous] && (($latest < 0 && -$latest > $previous) || $latest >= $previous)} {
    remove_branch_buffer [lindex $root_cells end]
    set root_cells [lrange $root_cells 0 end-1]
    set tree_loads [expr {[llength $root_cells] ? [list [[lindex $root_cells end] findITerm A]] : $saved_loads}]
    set taps [tap_pins $cts_clock $roles $leads $branch_buffers $trunk $stage_delay]
    break
  }
  if {$latest <= 0 || [llength $root_cells] >= $cts_max_stages} {
    break
  }
  if {![llength $root_cells]} {
    set saved_loads $tree_loads
  }
  set stage [branch_buffer $cts_delay_buffer clock_root_delay_[llength $root_cells] $clock_net \
    $port_x $bottom_row_y $tree_loads]
  lappend root_cells $stage
  set tree_loads [list [$stage findITerm A]]
  set previous $latest
}

# The root stages then take the size that leaves the worst pin nearest its
# target once the pins have moved along the trunk again. Judging only the
# pins on the clock pin's own net fails once the last stage has moved them
# all onto the trunk, because every size then looks alike.
if {[llength $root_cells]} {
  set best ""
  foreach master $cts_branch_sizes {
    foreach inst $root_cells {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    set taps [tap_pins $cts_clock $roles $leads $branch_buffers $trunk $stage_delay]
    set worst 0.0
    dict for {role offset} [branch_offsets $cts_clock $roles $leads] {
      set worst [expr {max($worst, abs($offset))}]
    }
    if {$best eq "" || $worst < $best_worst} {
      set best $master
      set best_worst $worst
    }
  }
  foreach inst $root_cells {
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  set taps [tap_pins $cts_clock $roles $leads $branch_buffers $trunk $stage_delay]
}
set last_tap [tcl::mathfunc::max {*}[dict values $taps]]
for {set index [expr {[llength $trunk] - 1}]} {$index > $last_tap} {incr index -1} {
  set net [lindex $trunk $index]
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
}
set trunk [lrange $trunk 0 $last_tap]

# The last few ps come from the size of each branch buffer.
estimate_parasitics -placement
set mean [mean_clock_arrival $cts_clock SS]
dict for {role buffer} $branch_buffers {
  set pin [partition_clock_pin [dict get $roles $role] $cts_clock]
  set target [expr {$mean - [dict get $leads $role]}]
  set best ""
  foreach master $cts_branch_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $cts_clock $pin SS] - $target}]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $master
      set best_offset $offset
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "Clock tree: %s at trunk stage %d through %s, %+.1f ps from its target at SS" \
    $role [dict get $taps $role] $best $best_offset]
}
puts "Clock tree: [llength $root_cells] delay stages at the root of the top's tree, a trunk of $last_tap"

global_connect

# Repairs must leave the branches as they are.
set branch_cells {}
set branch_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(branch|root_delay|trunk)_} [$inst getName]]} {
    lappend branch_cells [$inst getName]
    lappend branch_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [get_cells $branch_cells]
set_dont_touch [get_nets $branch_nets]
detailed_placement

# Port budgets count from the mean clock arrival once the tree stands.
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Output delays as sign-off reads them, at whichever corner moves them least
match_output_references [output_references] {SS FF}
write_report $level_dir/reports/cts_tree.txt {
  foreach corner {SS FF} {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
  }
  report_worst_slack -max
  report_worst_slack -min
}

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the kit's delay cells, which the bar on weak cells
# would leave out. The scan enable is lifted meanwhile, so that the shift
# paths are repaired too. Its own paths to the scan and clock gate enables
# are left out: they are timed in shift mode alone.
set enable_port [get_ports $scan_enable]
unset_case_analysis $enable_port
set_false_path -from $enable_port
set skipped_outputs [get_ports $hold_repair_skipped_ports]
set_false_path -hold -to $skipped_outputs
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_path_exceptions -hold -to $skipped_outputs
global_connect
set shift_hold [worst_slack -min]
unset_path_exceptions -from $enable_port
set_case_analysis 0 $enable_port
detailed_placement
check_placement -verbose -report_file_name $level_dir/reports/cts_legality.txt
estimate_parasitics -placement

# checks
check_macros $macro_orientations
check_supplies {VDD VSS} cts
check_constrained $unconstrained_allowed
check_partition_keepouts $macro_halo_x $macro_halo_y
set arrivals [write_clock_arrivals $level_dir/reports/clock_arrivals_cts.txt \
  "4_cts, wires estimated from the placement" $cts_clock $roles $cts_leads $insertions]
check_clock_arrivals $arrivals $roles $cts_arrival_tolerance
check_enable_tree $scan_enable $enable_max_fanout
set port_buffers [check_port_buffers]

# reports
define_path_groups
write_report $level_dir/reports/cts_timing.txt {
  foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
  }
  report_checks -path_delay max -scenes SS -group_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -scenes FF -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $level_dir/reports/cts_summary.txt {
  puts "level $level"
  foreach corner {SS FF} {
    puts [format "wns_ps_%s %.1f" $corner [worst_slack -max -scene $corner]]
    puts [format "tns_ps_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -scene $corner]]
  }
  puts [format "hold_wns_ps_with_shift_paths %.1f" $shift_hold]
  foreach corner {SS FF} {
    set values [dict get $arrivals $corner]
    puts [format "clock_top_mean_ps_%s %.1f" $corner [dict get $values top_mean]]
    dict for {role inst} $roles {
      puts [format "clock_%s_offset_ps_%s %+.1f" $role $corner [lindex [dict get $values $role] 2]]
    }
  }
  puts "port_buffers $port_buffers"
  dict for {kind count} [cell_counts] {
    puts "cells_$kind $count"
  }
  puts [format "utilization %.4f" [start_utilization $macro_halo_x $macro_halo_y]]
  report_design_area
}

write_db $level_dir/4_cts.odb.partial
file rename -force $level_dir/4_cts.odb.partial $level_dir/4_cts.odb
