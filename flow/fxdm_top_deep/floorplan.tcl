# Top floorplan: outline from the partitions, partitions, keep-outs, rows, taps and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_up {value grid} {
  format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap {value grid} {
  format %.3f [expr {round($value / $grid) * $grid}]
}

source flow/fxdm_top_deep/partitions.tcl

# Partitions
set roles [partition_roles]
set demux [dict get $roles demux]
set members {}
foreach index {0 1 2 3} {
  lappend members [dict get $roles member$index]
}

set member_master [[lindex $members 0] getMaster]
set demux_master [$demux getMaster]
set member_width [to_microns [$member_master getWidth]]
set member_height [to_microns [$member_master getHeight]]
set demux_width [to_microns [$demux_master getWidth]]
set demux_height [to_microns [$demux_master getHeight]]

set site ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {$site eq "" && [$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
set row_height [to_microns [$site getHeight]]

# Outline
set member_pitch [snap_up [expr {$member_width + $member_channel}] $placement_grid]
set channel [format %.3f [expr {$member_pitch - $member_width}]]
set row_width [expr {3 * $member_pitch + $member_width}]
set core_width [snap_up $row_width $placement_grid]

set south_strip [expr {$port_rows_south * $row_height + $macro_halo_y}]
set north_strip [expr {$port_rows_north * $row_height + $macro_halo_y}]
set member_y [expr {$die_edge + [snap_up $south_strip $row_height]}]
set demux_y [expr {$member_y + [snap_up [expr {$member_height + $demux_gap}] $row_height]}]
set demux_gap_used [format %.3f [expr {$demux_y - $member_y - $member_height}]]
set stack_top [expr {$demux_y + $demux_height + $north_strip}]
set stack_top [expr {$die_edge + [snap_up [expr {$stack_top - $die_edge}] $row_height]}]

set die_width [expr {$core_width + 2 * $die_edge}]
set die_height [snap_up [expr {$die_width / $die_aspect}] $row_height]
if {$stack_top + $die_edge > $die_height} {
  set die_height [snap_up [expr {$stack_top + $die_edge}] $row_height]
  set die_width [snap_up [expr {$die_height * $die_aspect}] $placement_grid]
  set core_width [expr {$die_width - 2 * $die_edge}]
}
set core_top [expr {$die_height - $die_edge}]
set row_x [snap [expr {($die_width - $row_width) / 2}] $placement_grid]
set demux_x [snap [expr {($die_width - $demux_width) / 2}] $placement_grid]
set west_strip [format %.3f [expr {$row_x - $die_edge}]]
set east_strip [format %.3f [expr {$die_edge + $core_width - $row_x - $row_width}]]
# The limit binds the channels between partitions. The end strips, between
# the member row and the die edge, widen with the stack's height, because the
# outline is held at 2.4:1.
foreach {name width} [list "member channel" $channel "demux gap" $demux_gap_used] {
  if {$width > $channel_limit} {
    fail_check "$name of $width um is wider than $channel_limit um"
  }
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_edge $die_edge [expr {$die_edge + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: die %.3f x %.3f um (%.3f:1), core %.3f to %.3f in y" \
  $die_width $die_height [expr {$die_width / $die_height}] $die_edge $core_top]
puts [format "Outline: member %.3f x %.3f um, demux %.3f x %.3f um, channels %.3f um, demux gap %.3f um" \
  $member_width $member_height $demux_width $demux_height $channel $demux_gap_used]
puts [format "Outline: strips of %.3f and %.3f um at the west and east ends of the member row" \
  $west_strip $east_strip]
puts [format "Outline: port strips of %.3f um under the members and %.3f um over the demux" \
  [expr {$member_y - $die_edge}] [expr {$core_top - $demux_y - $demux_height}]]

# Member 0 to 3 west to east, the demux above them at the centre
proc place_partition {inst x y} {
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Partition: %s at %.3f %.3f" [$inst getName] $x $y]
}

foreach inst $members index {0 1 2 3} {
  place_partition $inst [expr {$row_x + $index * $member_pitch}] $member_y
}
place_partition $demux $demux_x $demux_y

set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep-outs. The routing blockages stop short of each partition edge by the
# depth of its pins, so that the pins stay reachable from outside.
set core [$block getCoreArea]
foreach inst [concat $members [list $demux]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [to_dbu $macro_halo_x], [$core xMin])}] \
    [expr {max([$box yMin] - [to_dbu $macro_halo_y], [$core yMin])}] \
    [expr {min([$box xMax] + [to_dbu $macro_halo_x], [$core xMax])}] \
    [expr {min([$box yMax] + [to_dbu $macro_halo_y], [$core yMax])}]

  set layers [expr {$inst eq $demux ? $demux_blocked_layers : $member_blocked_layers}]
  set inset [expr {[pin_depth [$inst getMaster]] + [to_dbu 0.1]}]
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

source flow/fxdm_top_deep/pins.tcl

# The top's own cells take only a small share of the free regions, so the
# shared start-utilization check is held to the measured value, with every
# plain flop counted as its scan twin, and bounded here instead.
set plain_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set plain_area [expr {$plain_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
}
set start_utilization [expr {[start_utilization $macro_halo_x $macro_halo_y] * [scan_cell_area] / $plain_area}]
puts [format "Utilization of the free regions: %.1f%%" [expr {100 * $start_utilization}]]
if {$start_utilization > $max_utilization} {
  fail_check [format "the top's cells fill %.1f%% of the free regions" [expr {100 * $start_utilization}]]
}
