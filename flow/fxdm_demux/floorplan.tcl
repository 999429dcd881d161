# Demux floorplan: table SRAMs at both ends, bit slices between them

set block [ord::get_db_block]
set srams [macro_insts $sram_master]
if {[llength $srams] != 2} {
  error "expected 2 $sram_master instances, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set row_height 0.27

set blocked_height [expr {$sram_height + 2 * $macro_halo_y}]
set blocked_area [expr {2 * ($sram_width + $macro_halo_x) * $blocked_height}]

proc build_outline {core_height} {
  global core_width core_margin srams sram_width sram_height macro_halo_x macro_halo_y
  global north_share tap_master tap_distance platform_dir row_height

  set core_top [expr {$core_margin + $core_height}]
  set core_right [expr {$core_margin + $core_width}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
  source $platform_dir/openRoad/make_tracks.tcl

  # table A mirrored at the west end, table B at the east end
  set strips [expr {$core_height - $sram_height - 2 * $macro_halo_y}]
  set south_rows [expr {round($strips * (1 - $north_share) / $row_height)}]
  set sram_y [expr {$core_margin + $south_rows * $row_height + $macro_halo_y}]
  foreach inst $srams x [list $core_margin [expr {$core_right - $sram_width}]] orient {MY R0} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
    $inst setPlacementStatus FIRM
  }

  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
  return [tap_area $tap_master]
}

# outline from the cell area, then once more with the taps that it needs
set cell_area [scan_cell_area]
set taps 0.0
set rows 0
for {set pass 0} {$pass < 4} {incr pass} {
  set free_area [expr {($cell_area + $taps) / $start_utilization}]
  set new_rows [expr {2 * round(($free_area + $blocked_area) / $core_width / $row_height / 2)}]
  if {$new_rows == $rows} {
    break
  }
  if {$pass > 0} {
    remove_taps $tap_master
  }
  set rows $new_rows
  if {$rows * $row_height < $blocked_height + 2 * $min_strip} {
    error "cells fill [format %.0f $cell_area] um2 only: the strips would be under $min_strip um"
  }
  set core_height [expr {$rows * $row_height}]
  set taps [build_outline $core_height]
}
puts [format "Outline: core %.3f x %.3f um, cells %.1f um2, taps %.1f um2, blocked %.1f um2" \
  $core_width $core_height $cell_area $taps $blocked_area]

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set edge_from [expr {$core_margin + 1.0}]
set edge_to [expr {$die_width - $core_margin - 1.0}]
set middle [expr {$die_width / 2}]

# south edge: schedule and control at the west end, member data bit-major
# (bit b of the twelve blocks side by side) around the clock in the centre
set control [concat core_rst_n advance frame cal_next cal_active \
  sched_req sched_write sched_table [bus_bits sched_entry 0 5] [bus_bits sched_word 0 2] \
  [bus_bits sched_wdata 0 31] sched_done sched_error [bus_bits sched_rdata 0 31] \
  scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]
set member_data [bit_major member_data 66 12]
set south_count [expr {[llength $control] + [llength $member_data] + 2}]
set pitch [expr {($edge_to - $edge_from) / $south_count}]
set control_end [expr {$edge_from + [llength $control] * $pitch}]
set half [expr {[llength $member_data] / 2}]
place_edge_pins south $pin_layers $control $edge_from $control_end
place_edge_pins south $pin_layers [lrange $member_data 0 [expr {$half - 1}]] $control_end [expr {$middle - $pitch}]
place_pin -pin_name core_clk -layer [lindex $pin_layers 0] -location [list $middle 0] -force_to_die_boundary
place_edge_pins south $pin_layers [lrange $member_data $half end] [expr {$middle + $pitch}] $edge_to

# north edge: client lanes bit-major, then identifiers and valid flags
set north [concat [bit_major client_data 66 12] [bit_major client_id 16 12] [bus_bits client_valid 0 11]]
place_edge_pins north $pin_layers $north $edge_from $edge_to
