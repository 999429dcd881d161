# Member floorplan: SRAM row between the input strip (south) and the read strip (north)

set block [ord::get_db_block]
set srams [macro_insts $sram_master]
if {[llength $srams] != 4} {
  error "expected 4 $sram_master instances, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set row_height 0.27

set blocked_width [expr {4 * $sram_width + 4 * $macro_halo_x}]
set blocked_height [expr {$sram_height + 2 * $macro_halo_y}]
set blocked_area [expr {$blocked_width * $blocked_height}]
set column_width [expr {($core_width - $blocked_width) / 2}]

proc build_outline {core_height} {
  global core_width core_margin srams sram_width sram_height macro_halo_x macro_halo_y
  global north_share column_width tap_master tap_distance platform_dir row_height

  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_top [expr {$core_margin + $core_height}]
  set core_right [expr {$core_margin + $core_width}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
  source $platform_dir/openRoad/make_tracks.tcl

  # SRAM row: S0 mirrored against the west edge, S1 and S2 back to back, S3
  # against the east edge, so that each pair faces one logic column.
  set strips [expr {$core_height - $sram_height - 2 * $macro_halo_y}]
  set south_rows [expr {round($strips * (1 - $north_share) / $row_height)}]
  set sram_y [expr {$core_margin + $south_rows * $row_height + $macro_halo_y}]
  set column_a [expr {$core_margin + $sram_width + $macro_halo_x}]
  set s1_x [expr {$column_a + $column_width + $macro_halo_x}]
  set s2_x [expr {$s1_x + $sram_width}]
  set s3_x [expr {$core_right - $sram_width}]
  foreach inst $srams x [list $core_margin $s1_x $s2_x $s3_x] orient {MY R0 MY R0} {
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

# South edge: input blocks bit-major around the clock in the centre, so that
# bit b of the three blocks enters above the SRAM that stores it.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set edge_from [expr {$core_margin + 1.0}]
set edge_to [expr {$die_width - $core_margin - 1.0}]
set middle [expr {$die_width / 2}]
set rx_pins [bit_major rx_data 66 3]
place_edge_pins south $pin_layers [lrange $rx_pins 0 98] $edge_from [expr {$middle - 1.0}]
place_pin -pin_name core_clk -layer [lindex $pin_layers 0] -location [list $middle 0] -force_to_die_boundary
place_edge_pins south $pin_layers [concat [lrange $rx_pins 99 197] rx_valid] [expr {$middle + 1.0}] $edge_to

# north edge: scan, read data bit-major, read control, status
set north [concat scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3] \
  [bit_major rd_data 66 3] \
  rd_ready rd_frame rd_frame_taken rd_advance rd_start core_rst_n \
  [bus_bits oh_lock 0 1] [bus_bits mf_lock 0 1] [bus_bits crc_error 0 1] \
  [bus_bits oh_c 0 1] [bus_bits oh_cr 0 1] [bus_bits oh_ca 0 1] \
  frame_start [bus_bits fill 0 8] overflow]
place_edge_pins north $pin_layers $north $edge_from $edge_to
