# Placement stage: timing-driven global placement, scan stitching, repair

source flow/common.tcl
source flow/report.tcl

read_libraries SS
read_db $level_dir/2_floorplan.odb
read_sdc_checked $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
source_hook place

# Placement regions that the level's floorplan drew, where its settings name
# them. Each holds the registers that match its patterns, less the excluded
# ones, with the logic of their input cones, until the placement is legal.
set region_groups {}
if {[info exists placement_regions]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name cells} $placement_regions {
    lassign $cells patterns excluded
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      fail_check "the floorplan drew no placement region $name"
    }
    set group [odb::dbGroup_create $region $name]
    set registers {}
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {[$inst isFixed] || [$inst getGroup] ne "NULL" || ![[$inst getMaster] isSequential]} {
        continue
      }
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          set hit 1
        }
      }
      foreach pattern $excluded {
        if {[string match $pattern $inst_name]} {
          set hit 0
        }
      }
      if {$hit} {
        $group addInst $inst
        lappend registers $inst_name
      }
    }
    if {![llength $registers]} {
      fail_check "no register matches the patterns of placement region $name"
    }
    set inputs [get_pins -quiet [concat [lmap inst_name $registers {string cat $inst_name /D}] \
      [lmap inst_name $registers {string cat $inst_name /ENA}]]]
    set cone 0
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      $group addInst $inst
      incr cone
    }
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set room 0.0
    foreach box [$region getBoundaries] {
      set room [expr {$room + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    puts [format "Placement region %s: %d registers and %d cells of their input cones, %.1f um2 in %.1f um2 (%.1f%%)" \
      $name [llength $registers] $cone $area $room [expr {100 * $area / $room}]]
    lappend region_groups $group
  }
}

global_placement -timing_driven -routability_driven -density $place_density

set spare_rows [insert_spares $spare_focus $spare_grid $spare_keepouts $macro_halo_x $macro_halo_y]

set chains [stitch_scan_chains $scan_chains $scan_no_end $buffer_master]
foreach chain $chains {
  puts "Scan chain: [join $chain { }]"
}

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
foreach group $region_groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
check_placement -verbose -report_file_name $level_dir/reports/place_legality.txt
estimate_parasitics -placement

# checks
check_macros $macro_orientations
check_supplies {VDD VSS} place
check_constrained
set slvt_share [dict get [vt_shares] SL]
if {$slvt_share > $max_slvt_share} {
  fail_check [format "SLVT cells are %.1f%% of all, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}

# reports
define_path_groups
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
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
estimate_parasitics -global_routing
set routed_wns [sta::worst_slack -max]
write_report $level_dir/reports/place_timing_routed.txt {
  report_tns
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay max -group_path_count 1
}
# Static drop at the SS supply, with default activity, fed over the supply pins
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
write_report $level_dir/reports/place_ir.txt {
  analyze_power_grid -net VDD -source_type FULL
  analyze_power_grid -net VSS -source_type FULL
}
set channel [open $level_dir/reports/place_ir.txt]
set ir_drops [regexp -all -inline {Percentage drop\s*:\s*([0-9.]+)} [read $channel]]
close $channel

write_report $level_dir/reports/place_summary.txt {
  puts "level $level"
  puts [format "wns_ps %.1f" $wns]
  puts [format "tns_ps %.1f" $tns]
  puts [format "hold_wns_ps %.1f" $hold_wns]
  puts [format "wns_routed_estimate_ps %.1f" $routed_wns]
  foreach {match drop} $ir_drops net {VDD VSS} {
    puts "ir_drop_${net}_pct $drop"
  }
  dict for {vt share} [vt_shares] {
    puts [format "share_%s %.3f" $vt $share]
  }
  dict for {kind count} [cell_counts] {
    puts "cells_$kind $count"
  }
  puts [format "cell_utilization %.4f" [start_utilization $macro_halo_x $macro_halo_y]]
  puts [format "cell_utilization_without_spares %.4f" [start_utilization $macro_halo_x $macro_halo_y 0]]
  puts "spare_cells [llength [spare_insts]]"
  report_design_area
  foreach chain $chains {
    puts "scan_chain [join $chain { }]"
  }
}

write_spare_places $level_dir/reports/spares_placed.txt $spare_extra_cells
write_db $level_dir/3_place.odb
write_verilog -remove_cells [list $tap_master] $level_dir/3_place.v
write_def $level_dir/3_place.def.partial
file rename -force $level_dir/3_place.def.partial $level_dir/3_place.def
