# Pin and macro procedures shared by the floorplans

# Pins spread evenly in the given order between two points of one edge (um),
# taking the layers in turn
proc place_edge_pins {edge layers names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [expr {double([$die yMax]) / $dbu}]
  set right [expr {double([$die xMax]) / $dbu}]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {set location [list $position $top]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $right $position]}
      default {error "unknown edge $edge"}
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Bits of several equal buses interleaved bit by bit: bus[b], bus[w+b], ...
proc bit_major {bus width blocks} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set index 0} {$index < $blocks} {incr index} {
      lappend names "$bus\[[expr {$index * $width + $bit}]\]"
    }
  }
  return $names
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Instances of a macro master, in name order
proc macro_insts {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Standard-cell area in um2, counting each plain flop as its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc tap_area {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getName] eq $master} {
      set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc remove_taps {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      odb::dbInst_destroy $inst
    }
  }
}
