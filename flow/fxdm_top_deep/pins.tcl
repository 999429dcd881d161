# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]

proc bus_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

# Partition pin behind a port, on a point-to-point path through at most
# three buffers
proc partition_pin {bterm} {
  set net [$bterm getNet]
  set seen {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      return ""
    }
    lappend seen $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return $iterm
      }
      if {[string match BUF* [$master getName]]} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {[$other getSigType] eq "SIGNAL" && $other_net ne "NULL" && $other_net ni $seen} {
            set next $other_net
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  [lindex [$mpin getGeometry] 0] getTechLayer
}

# Ports that feed or leave a partition stand on the die edge that it faces,
# each straight below or above its own partition pin, so they take the
# partition's order (bit-major for rx and client).
set groups [dict create]
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "core_clk"} {
    continue
  }
  set iterm [partition_pin $bterm]
  if {$iterm eq ""} {
    lappend west_ports $name
    continue
  }
  set inst_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y < ([$inst_box yMin] + [$inst_box yMax]) / 2} {
    set edge south
  } else {
    set edge north
  }
  if {($edge eq "south" && [$inst_box yMin] > ([$die yMin] + [$die yMax]) / 2) ||
      ($edge eq "north" && [$inst_box yMax] < ([$die yMin] + [$die yMax]) / 2)} {
    fail_check "port $name reaches [$iterm getName] on an edge that faces no die edge"
  }
  set key [list [$iterm getInst] [bus_name $name] $edge]
  dict lappend groups $key [list $name $pin_x [pin_layer $iterm]]
}

# North and south pins. The pin tool reports every centre that it moves
# half a pin length off the die edge, which is expected here.
suppress_message PPL 70
set placed 0
dict for {key entries} $groups {
  lassign $key inst bus edge
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  foreach entry $entries {
    lassign $entry name x layer
    if {[$layer getDirection] eq "VERTICAL"} {
      set layer_name [$layer getName]
    } else {
      set layer_name $vertical_pin_layer
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [list [to_microns $x] [to_microns $y]]
    incr placed
  }
}
puts "Pins: $placed on the north and south edges"

# Clock on the south edge, at the centre between members 1 and 2
place_pin -pin_name core_clk -layer $clock_pin_layer -force_to_die_boundary \
  -location [list [expr {[to_microns [$die xMax]] / 2}] 0]

# West edge, from the north: register port, mux status, reset and scan
proc west_rank {name} {
  foreach {pattern rank} {ahb_clk 0 ahb_resetn 1 ahb_h* 2 mux_* 3 core_rst_n 4 scan_* 5} {
    if {[string match $pattern $name]} {
      return $rank
    }
  }
  return 6
}

set ranked {}
foreach name $west_ports {
  lappend ranked [list [west_rank $name] [bus_name $name] [bus_index $name] $name]
}
set ranked [lsort -integer -index 2 $ranked]
set ranked [lsort -dictionary -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]

set member_top 0
foreach inst [macro_insts fxdm_member_deep] {
  set member_top [expr {max($member_top, [[$inst getBBox] yMax])}]
}
set y [expr {[to_microns [$die yMax]] - $west_pin_top_margin}]
foreach item $ranked {
  if {$y < [to_microns $member_top] + $macro_halo_y} {
    fail_check "west pins reach down to the member row at [lindex $item 3]"
  }
  place_pin -pin_name [lindex $item 3] -layer $west_pin_layer -force_to_die_boundary \
    -location [list 0 $y]
  set y [expr {$y - $west_pin_pitch}]
}
puts "Pins: [llength $ranked] on the west edge, down to y [format %.3f [expr {$y + $west_pin_pitch}]]"
