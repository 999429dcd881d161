# Top placement stage: global placement around the partitions, scan chains, port buffers, repeaters

source flow/common.tcl
source flow/report.tcl
source flow/fxdm_top_deep/partitions.tcl

read_libraries SS
read_db $level_dir/2_floorplan.odb
read_sdc_checked $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
source_hook place

# Regions and keep-outs from the placed partitions and the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set roles [partition_roles]
set demux_box [[dict get $roles demux] getBBox]
set ahb_side_box [offset_box [$die xMin] [$die yMax] $ahb_side_offsets]
set register_core_box [offset_box [$demux_box xMin] [$demux_box yMin] $register_core_offsets]
set placement_regions [dict create \
  ahb_side [list $ahb_side_box $ahb_side_cells] \
  register_core [list $register_core_box $register_core_cells]]
set spare_keepouts [edge_keepouts $spare_edge_depths]
puts [format "Regions: AHB side %s, register core %s um" $ahb_side_box $register_core_box]

# Keep-outs of the register core on the upper layers
foreach layer $register_core_blocked_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $register_core_box {expr {round($value * $dbu)}}]
}

# Timing-driven placement, with the mux status registers held beside their
# pins and the register port's two sides in their regions
set mux_registers [place_mux_registers $mux_register_cells $mux_register_offset]
set regions {}
dict for {name region} $placement_regions {
  lappend regions [create_placement_region $name {*}$region $mux_register_cells]
}
global_placement -timing_driven -density $place_density

# Spares, while the mux status registers still hold their places
set spare_rows [insert_spares $spare_focus $spare_grid $spare_keepouts $macro_halo_x $macro_halo_y]
place_beside_spares spare_rows $revision_cells $revision_anchor
foreach inst $mux_registers {
  $inst setPlacementStatus PLACED
}

# Scan chains: the top's own flops by location, then through the partitions
set chains [stitch_scan_chains $scan_chains $scan_no_end $buffer_master]
dict for {role ports} $partition_chains {
  lappend chains [stitch_partition_chain [dict get $roles $role] {*}$ports $partition_chain_count \
    $partition_scan_buffer]
}
foreach chain $chains {
  puts "Scan chain: [join $chain { }]"
}

# Port buffers. Every live port but the clocks gets a buffer of its own
# beside its pin: in the strips under the members and over the demux, spread
# over their rows in pin order, and in the first column of the core on the
# west edge. The port keeps its net, which then holds the port and its
# buffer alone, and both are held through every repair, because the timing
# repairs would otherwise take the buffer out again.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_cell [[ord::get_db] findMaster $port_buffer_master]
set clocks [clock_ports]
set edges [dict create south {} north {} west {} east {}]
foreach bterm [live_ports] {
  if {[$bterm getName] in $clocks} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach [dict create south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
  dict lappend edges $edge [list $x $y $bterm]
}

set port_nets {}
set port_cells {}
dict for {edge ports} $edges {
  set index 0
  foreach port [lsort -integer -index [expr {$edge in {south north} ? 0 : 1}] $ports] {
    lassign $port x y bterm
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_cell getWidth], $x))}]
    switch $edge {
      south {
        set y [expr {[$core yMin] + ($index % $port_rows_south) * $row_step}]
      }
      north {
        set y [expr {[$core yMax] - (1 + $index % $port_rows_north) * $row_step}]
      }
      default {
        set x [expr {$edge eq "west" ? [$core xMin] : [$core xMax] - [$buffer_cell getWidth]}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_step)}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_step * $row_step}]
      }
    }
    incr index

    set name [$bterm getName]
    set label [string map {[ _ ] {}} $name]
    set port_net [$bterm getNet]
    set inner [odb::dbNet_create $block ${label}_inner]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_cell port_buffer_$label]
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $port_net
    } else {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_nets [$port_net getName]
    lappend port_cells [$buffer getName]
  }
}
global_connect
set_dont_touch [get_cells $port_cells]
set_dont_touch [get_nets $port_nets]
puts "Port buffers: [llength $port_cells]"

# Repeaters. The buses from the members to the demux cross the channels and
# run over the members on M6 and M7, so long wires are cut into stretches
# that the legalizer then moves into the channels and free regions. The scan
# enable is held by case analysis in functional mode, which would keep its
# net unbuffered: lift it while the electrical rules are repaired.
estimate_parasitics -placement
set enable_port [get_ports $scan_enable]
set held [expr {![catch {unset_case_analysis $enable_port}]}]
# Routed wires add to the slews of the placement's estimate, and the scan
# enable's tree reached 337 ps at SS against 320 ps once routed in the
# release top (run signoff-9), so the repair keeps a margin.
repair_design -max_wire_length $repeater_wire_length -slew_margin $repair_slew_margin
if {$held} {
  set_case_analysis 0 $enable_port
}

detailed_placement
estimate_parasitics -placement

# Setup repair on the legal placement: the nets that fan out to all four
# members (rd_start, rd_advance) and the scan ports span the whole die.
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose -report_file_name $level_dir/reports/place_legality.txt
estimate_parasitics -placement

# checks
check_macros $macro_orientations
check_supplies {VDD VSS} place
check_constrained $unconstrained_allowed
check_partition_keepouts $macro_halo_x $macro_halo_y
set port_buffers [check_port_buffers]

# reports, the member to demux buses first, before the path groups split them
set demux_inputs [get_pins [[dict get $roles demux] getName]/member_data*]
write_report $level_dir/reports/place_buses.txt {
  report_checks -path_delay max -through $demux_inputs -format end -group_path_count 5
  report_checks -path_delay max -through $demux_inputs -fields {slew capacitance fanout}
}
define_path_groups
write_report $level_dir/reports/place_timing.txt {
  report_wns
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
# Trial global route for congestion; the clock waits for its tree.
write_report $level_dir/reports/place_congestion.txt {
  global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
    -congestion_report_file $level_dir/reports/place_congestion.rpt
}
write_report $level_dir/reports/place_summary.txt {
  puts "level $level"
  puts [format "wns_ps %.1f" [sta::worst_slack -max]]
  puts [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  puts [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  dict for {vt share} [vt_shares] {
    puts [format "share_%s %.3f" $vt $share]
  }
  dict for {kind count} [cell_counts] {
    puts "cells_$kind $count"
  }
  puts [format "utilization %.4f" [start_utilization $macro_halo_x $macro_halo_y]]
  puts [format "utilization_without_spares %.4f" [start_utilization $macro_halo_x $macro_halo_y 0]]
  puts "spare_cells [llength [spare_insts]]"
  puts "port_buffers $port_buffers"
  report_design_area
  foreach chain $chains {
    puts "scan_chain [join $chain { }]"
  }
}

# The regions end here, so that the later stages' cells may use their free
# sites.
remove_placement_regions $regions

write_spare_places $level_dir/reports/spares_placed.txt $spare_extra_cells
write_db $level_dir/3_place.odb
write_verilog -remove_cells [list $tap_master] $level_dir/3_place.v
write_def $level_dir/3_place.def.partial
file rename -force $level_dir/3_place.def.partial $level_dir/3_place.def
