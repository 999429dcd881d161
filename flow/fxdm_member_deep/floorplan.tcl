# Deep member floorplan: two SRAM rows by bit slice between the input strip
# (south) and the read strip (north)

set block [ord::get_db_block]
set srams [macro_insts $sram_master]
if {[llength $srams] != 8} {
  error "expected 8 $sram_master instances, found [llength $srams]"
}

# SRAM instances by bank and slice
set sram_by_place [dict create]
foreach inst $srams {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_bank\[(\d)\]\.g_sram\[(\d)\]\.} $name -> bank slice]} {
    error "SRAM [$inst getName] has no bank and slice in its name"
  }
  dict set sram_by_place [list $bank $slice] $inst
}

set sram_master_db [[lindex $srams 0] getMaster]
set dbu [$block getDbUnitsPerMicron]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set row_height 0.27

# The rows abut unless a middle strip parts them, and each row then has a
# halo above and below.
lassign $strip_shares south_share middle_share north_share
set halo_bands [expr {$middle_share > 0 ? 4 : 2}]
set blocked_width [expr {4 * $sram_width + 4 * $macro_halo_x}]
set blocked_height [expr {2 * $sram_height + $halo_bands * $macro_halo_y}]
set blocked_area [expr {$blocked_width * $blocked_height}]
set column_width [expr {($core_width - $blocked_width) / 2}]

proc build_outline {core_height} {
  global core_width core_margin sram_by_place sram_rows sram_width sram_height macro_halo_x macro_halo_y
  global south_share middle_share halo_bands column_width tap_master tap_distance platform_dir row_height

  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_top [expr {$core_margin + $core_height}]
  set core_right [expr {$core_margin + $core_width}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
  source $platform_dir/openRoad/make_tracks.tcl

  # Two SRAM rows. In each, the first SRAM stands mirrored against the west
  # edge, the middle two back to back and the last against the east edge, so
  # that each pair faces one logic column.
  set strips [expr {$core_height - 2 * $sram_height - $halo_bands * $macro_halo_y}]
  set south_rows [expr {round($strips * $south_share / $row_height)}]
  set middle_rows [expr {round($strips * $middle_share / $row_height)}]
  set south_y [expr {$core_margin + $south_rows * $row_height + $macro_halo_y}]
  set north_y [expr {$south_y + $sram_height}]
  if {$middle_share > 0} {
    set north_y [expr {$south_y + $sram_height + 2 * $macro_halo_y + $middle_rows * $row_height}]
  }
  set column_a [expr {$core_margin + $sram_width + $macro_halo_x}]
  set second_x [expr {$column_a + $column_width + $macro_halo_x}]
  set xs [list $core_margin $second_x [expr {$second_x + $sram_width}] [expr {$core_right - $sram_width}]]
  foreach inst [dict values $sram_by_place] {
    $inst setPlacementStatus NONE
  }
  foreach {row places} $sram_rows y [list $south_y $north_y] {
    foreach place $places x $xs orient {MY R0 MY R0} {
      set inst [dict get $sram_by_place $place]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      $inst setPlacementStatus FIRM
    }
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
  if {$rows * $row_height < $blocked_height + ($middle_share > 0 ? 3 : 2) * $min_strip} {
    error "cells fill [format %.0f $cell_area] um2 only: the strips would be under $min_strip um"
  }
  set core_height [expr {$rows * $row_height}]
  set taps [build_outline $core_height]
}
puts [format "Outline: core %.3f x %.3f um, columns %.3f um, cells %.1f um2, taps %.1f um2, blocked %.1f um2" \
  $core_width $core_height $column_width $cell_area $taps $blocked_area]

# The reader's queue control stands in the middle strip, from where its
# selects reach the slices of both rows and both columns.
if {$middle_share > 0} {
  set sram_boxes [lmap inst $srams {$inst getBBox}]
  set south_top [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box yMax}]]
  set north_bottom [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box yMin}]]
  set halo_y_dbu [expr {round($macro_halo_y * $dbu)}]
  lassign $middle_control_span west east
  set middle_from [expr {round(($core_margin + $west * $core_width) * $dbu)}]
  set middle_to [expr {round(($core_margin + $east * $core_width) * $dbu)}]
  set region [odb::dbRegion_create $block middle_control]
  odb::dbBox_create $region $middle_from [expr {$south_top + $halo_y_dbu}] $middle_to [expr {$north_bottom - $halo_y_dbu}]
  $region setRegionType INCLUSIVE
  puts [format "Middle strip: %.2f um between the rows, region middle_control %.2f um wide" \
    [expr {double($north_bottom - $south_top) / $dbu}] [expr {double($middle_to - $middle_from) / $dbu}]]
}

# South edge: input blocks bit-major around the clock in the centre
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
  frame_start [bus_bits fill 0 9] overflow]
place_edge_pins north $pin_layers $north $edge_from $edge_to
