# ECO procedures on a routed database

proc net_name {net} {
  expr {$net eq "NULL" ? "-" : [$net getName]}
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}
}

# Cell counts without fill
proc logic_counts {} {
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fill
    }
  }
  set counts [cell_counts]
  dict set counts total [expr {[dict get $counts total] - $fill}]
  return $counts
}

# Signal netlist of the database, with places, for the cone comparison
proc write_netlist_dump {file frozen} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $channel [join [list port [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]]] \t]
    puts $channel [join [list portplace [$bterm getName] {*}[box_center [$bterm getBBox]]] \t]
  }
  set macro_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    set name [$inst getName]
    set center [box_center [$inst getBBox]]
    puts $channel [join [list inst $name [$master getName] {*}$center] \t]
    set block_master [$master isBlock]
    if {$block_master} {
      dict set macro_masters [$master getName] $master
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set place [expr {$block_master ? [box_center [$iterm getBBox]] : $center}]
      puts $channel [join [list pin $name [$mterm getName] [net_name [$iterm getNet]] {*}$place] \t]
    }
  }
  dict for {name master} $macro_masters {
    foreach mterm [$master getMTerms] {
      puts $channel [join [list mterm $name [$mterm getName] [$mterm getIoType]] \t]
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set flags {}
    if {[$net getSigType] eq "CLOCK"} {
      lappend flags clock
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend flags clock
        break
      }
    }
    if {[$net isDoNotTouch]} {
      lappend flags dont_touch
    }
    if {[dict exists $frozen [$net getName]]} {
      lappend flags frozen
    }
    puts $channel [join [list net [$net getName] [join [lsort -unique $flags] ,]] \t]
  }
  close $channel
}

# The patch of the cone comparison. Nets whose pins change are kept in
# ::eco_nets by name, new flops take their scan twin.
proc apply_patch {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::eco_nets [dict create]
  set ::eco_cells {}
  set ::eco_flops {}
  set ::eco_targets [dict create]
  set ::eco_clock_candidates [dict create]
  set removed 0

  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      net {
        if {[$block findNet [lindex $fields 1]] ne "NULL"} {
          fail_check "new net [lindex $fields 1] exists already"
        }
        odb::dbNet_create $block [lindex $fields 1]
        dict set ::eco_nets [lindex $fields 1] 1
      }
      cell {
        lassign $fields - name master_name
        set twin [scan_twin $master_name]
        if {$twin ne ""} {
          set master_name $twin
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
          fail_check "cannot add $name of $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend ::eco_cells $inst
        if {$twin ne ""} {
          lappend ::eco_flops $inst
        }
      }
      clock {
        dict set ::eco_clock_candidates [lindex $fields 1] [lrange $fields 2 end]
      }
      disconnect {
        set iterm [[$block findInst [lindex $fields 1]] findITerm [lindex $fields 2]]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set ::eco_nets [$net getName] 1
          $iterm disconnect
        }
      }
      connect {
        lassign $fields - inst_name pin net_name
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          fail_check "cannot connect $inst_name/$pin to $net_name"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          dict set ::eco_nets [[$iterm getNet] getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set ::eco_nets $net_name 1
      }
      remove {
        set inst [$block findInst [lindex $fields 1]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set ::eco_nets [[$iterm getNet] getName] 1
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      place {
        dict set ::eco_targets [lindex $fields 1] [lrange $fields 2 3]
      }
    }
  }

  # nets left with no pin go
  foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset ::eco_nets $name
    }
  }
  return $removed
}

# Boxes of the wires of some nets on some layers, within a reach of the
# targets; a via counts on its lower layer.
proc wire_boxes {names layers targets reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  dict for {name place} $targets {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set boxes {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $layers || [$shape xMax] < $x0 || [$shape xMin] > $x1 ||
          [$shape yMax] < $y0 || [$shape yMin] > $y1} {
        continue
      }
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Boxes of the supply nets' special wires on one layer, within a reach of the
# targets
proc supply_boxes {names layer targets reach} {
  set block [ord::get_db_block]
  set reach [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  dict for {name place} $targets {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  set boxes {}
  foreach name $names {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$sbox xMax] < $x0 || [$sbox xMin] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1} {
          continue
        }
        lappend boxes [list [$sbox xMin] [expr {max([$sbox yMin], $y0)}] [$sbox xMax] [expr {min([$sbox yMax], $y1)}]]
      }
    }
  }
  return $boxes
}

# Every cell but the given ones is locked; the returned record unlocks them.
proc lock_cells {free} {
  set keep [dict create]
  foreach inst $free {
    dict set keep $inst 1
  }
  set saved [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED" && ![dict exists $keep $inst]} {
      dict lappend saved $status $inst
      $inst setPlacementStatus LOCKED
    }
  }
  return $saved
}

proc unlock_cells {saved} {
  dict for {status insts} $saved {
    foreach inst $insts {
      $inst setPlacementStatus $status
    }
  }
}

# Cells are legalized off the given boxes, with free sites beside them
proc legalize_cells {cells blockers padding} {
  set block [ord::get_db_block]
  set blockages {}
  foreach box $blockers {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
  }
  set_placement_padding -instances $cells -left $padding -right $padding
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

proc place_at_targets {cells targets} {
  foreach inst $cells {
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# Repairs may change the new cells and the changed nets alone, on the
# parasitics that the timer has. Steps map design, setup and hold to their
# margins. Returns the cells that they add.
proc repair_new_logic {cells changed steps} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $cells {
    dict set new $inst 1
  }
  set before [dict create]
  set touched {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {![dict exists $new $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touched $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend touched $net
    }
  }

  # The same slew margin as the base's placement repair: sign-off's extraction
  # reads the scan enable tree's slews a little higher than the router's.
  if {[dict exists $steps design]} {
    repair_design -slew_margin $::repair_slew_margin
  }
  if {[dict exists $steps setup]} {
    repair_timing -setup -setup_margin [dict get $steps setup]
  }
  if {[dict exists $steps hold]} {
    repair_timing -hold -hold_margin [dict get $steps hold]
  }

  foreach object $touched {
    $object setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc worst_slack_through {pins delay corner} {
  set slack 1e9
  foreach path [find_timing_paths -path_delay $delay -through $pins -corner $corner -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Signal nets of some cells, by name
proc cell_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return $nets
}

# The given nets lose their wires and are routed again while every other net
# is held. Where the router leaves violations, the nets at them are routed
# again with their neighbours, but for the protected ones. If that leaves
# some, a pin there has no access left: every net with a pin in a wider area
# around the markers loses its wires too, and all are routed once more. Each
# retry also takes half the global routing capacity from M2 to M5 around the
# markers, so that the guides of nets that only pass lead around them.
# Returns the violations left.
proc route_nets {names protected layers clock_layers report} {
  set count [route_once $names $layers $clock_layers $report]
  foreach margin {1.0 3.0} with_pins {0 1} {
    if {!$count} {
      break
    }
    set boxes [marker_boxes $report]
    crowd_regions $boxes 2.0 {M2 M3 M4 M5} 0.5
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && ![dict exists $protected [$net getName]]} {
        lappend candidates [$net getName]
      }
    }
    set again [dict create]
    foreach name [nets_over_boxes $candidates {M1 M2 M3 M4 M5 M6 M7} $boxes $margin] {
      dict set again $name 1
    }
    foreach name [marker_nets $report] {
      if {[dict exists $protected $name]} {
        puts "Protected net $name is at a violation"
      } else {
        dict set again $name 1
      }
    }
    if {$with_pins} {
      foreach name [pin_nets_in_boxes $boxes $margin] {
        if {![dict exists $protected $name]} {
          dict set again $name 1
        }
      }
    }
    puts "Routing again [dict size $again] nets at $count violations, within $margin um"
    set count [route_once [dict keys $again] $layers $clock_layers $report]
  }
  return $count
}

# Global routing capacity cut on some layers around the given boxes
proc crowd_regions {boxes margin layers adjustment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set region [list [expr {max($x0 / double($dbu) - $margin, [$die xMin] / double($dbu))}] \
      [expr {max($y0 / double($dbu) - $margin, [$die yMin] / double($dbu))}] \
      [expr {min($x1 / double($dbu) + $margin, [$die xMax] / double($dbu))}] \
      [expr {min($y1 / double($dbu) + $margin, [$die yMax] / double($dbu))}]]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}

# Marker boxes of a violation report, in database units
proc marker_boxes {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  return $boxes
}

# Nets that a violation report names as the sources of its markers
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names [dict create]
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  return [dict keys $names]
}

# Signal nets of the cells that lie within a margin of the given boxes
proc pin_nets_in_boxes {boxes margin} {
  set block [ord::get_db_block]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 + $reach && $x0 - $reach < [$box xMax] &&
          [$box yMin] < $y1 + $reach && $y0 - $reach < [$box yMax]} {
        dict for {name -} [cell_nets [list $inst]] {
          dict set names $name 1
        }
        break
      }
    }
  }
  return [dict keys $names]
}

proc route_once {names layers clock_layers report} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set routed $name 1
      dict set ::eco_routed $name 1
    }
  }
  set held_names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      lappend held_names [$net getName]
    }
  }
  set held [hold_nets $held_names]
  puts "Routing: [dict size $routed] nets, [llength $held] held"

  lassign [split $layers -] bottom_layer top_layer
  set_routing_layers -signal $layers -clock $clock_layers
  set_global_routing_layer_adjustment $layers 0.2
  global_route -congestion_iterations 100 -allow_congestion
  file delete $report
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  release_nets $held

  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $count
}

# Nets with wires on some layers over the given boxes, grown by a margin
proc nets_over_boxes {names layers boxes margin} {
  set block [ord::get_db_block]
  set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
  set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set areas [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend areas $i,$j $area
      }
    }
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set found {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    set hit 0
    while {!$hit && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $layers} {
        continue
      }
      for {set i [expr {[$shape xMin] / $bucket}]} {$i <= [$shape xMax] / $bucket} {incr i} {
        for {set j [expr {[$shape yMin] / $bucket}]} {$j <= [$shape yMax] / $bucket} {incr j} {
          if {![dict exists $areas $i,$j]} {
            continue
          }
          foreach area [dict get $areas $i,$j] {
            lassign $area a0 b0 a1 b1
            if {[$shape xMin] < $a1 && $a0 < [$shape xMax] && [$shape yMin] < $b1 && $b0 < [$shape yMax]} {
              set hit 1
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $name
    }
  }
  return $found
}

proc cell_boxes {cells} {
  lmap inst $cells {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest of the candidate nets to a point, by the place of their driver.
# Nets with wires on the frozen layers come last.
proc nearest_net {nets x y frozen {frozen_cost 1e9}} {
  set best ""
  set best_cost ""
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [box_center [[$driver getInst] getBBox]] driver_x driver_y
    set cost [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {[dict exists $frozen [$net getName]]} {
      set cost [expr {$cost + $frozen_cost}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Each new flop joins the nearest leaf of the clock that its twins share. A
# leaf with wires on the held layers is rerouted when it takes a flop, so it
# counts as 100 um further away, and not as out of reach: on the base with
# spares the leaf beside the mux_* registers is such a net, and the flop of
# mux_alarm[7] took a free leaf 135 um away, whose wire gave it 81 ps of clock
# slew against the limit of 60 ps.
proc join_clock_leaves {candidates flops frozen} {
  set block [ord::get_db_block]
  foreach inst $flops {
    set nets {}
    foreach name [dict get $candidates [$inst getName]] {
      lappend nets [$block findNet $name]
    }
    set net [nearest_net $nets {*}[box_center [$inst getBBox]] $frozen [expr {100 * [$block getDbUnitsPerMicron]}]]
    [$inst findITerm CLK] connect $net
    dict set ::eco_nets [$net getName] 1
    puts "Clock: [$inst getName] on [$net getName]"
  }
}

# Each new flop takes the scan enable from the nearest net that feeds scan
# flops, and goes into a chain just ahead of the nearest scan flop of its
# clock. The chain's end stays where it was.
proc join_scan_chains {flops frozen} {
  set block [ord::get_db_block]
  set enable_nets {}
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [lsearch -exact $flops $inst] >= 0} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
      lappend enable_nets $net
    }
    dict lappend by_clock [clock_source $inst] $inst
  }
  foreach inst $flops {
    lassign [box_center [$inst getBBox]] x y
    set net [nearest_net $enable_nets $x $y $frozen]
    [$inst findITerm SE] connect $net
    dict set ::eco_nets [$net getName] 1

    set next ""
    set best ""
    foreach other [dict get $by_clock [clock_source $inst]] {
      set si_net [[$other findITerm SI] getNet]
      lassign [box_center [$other getBBox]] other_x other_y
      set cost [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {[dict exists $frozen [$si_net getName]]} {
        set cost [expr {$cost + 1e9}]
      }
      if {$best eq "" || $cost < $best} {
        set best $cost
        set next $other
      }
    }
    set scan_input [$next findITerm SI]
    set previous [$scan_input getNet]
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $output
    }
    $scan_input disconnect
    $scan_input connect $output
    dict set ::eco_nets [$previous getName] 1
    dict set ::eco_nets [$output getName] 1
    dict lappend by_clock [clock_source $inst] $inst
    puts "Scan: [$inst getName] ahead of [$next getName]"
  }
}

# While some nets are routed, the others are held as special wiring of the
# same shapes, which the router can neither move nor rip up. Their own wires
# are set aside and put back as they were.
proc hold_nets {names} {
  set block [ord::get_db_block]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set held {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    if {$wire ne "NULL"} {
      $shapes begin $wire
    }
    while {$wire ne "NULL" && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    if {$wire ne "NULL"} {
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $special $wire]
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net special wire
    odb::dbSWire_destroy $special
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# Shapes of each net on the given layers, vias by name and place
proc layer_shapes {layers} {
  set block [ord::get_db_block]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set found [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set items {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set reach [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach box [$via getBoxes] {
          lappend reach [[$box getTechLayer] getName]
        }
        foreach layer $reach {
          if {$layer in $layers} {
            lappend items [concat [$via getName] [$shape getViaXY]]
            break
          }
        }
      } elseif {[[$shape getTechLayer] getName] in $layers} {
        set box [$shape getBox]
        lappend items [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $items]} {
      dict set found [$net getName] [lsort $items]
    }
  }
  return $found
}

# Nets of the first record whose shapes differ in the second
proc moved_nets {before after} {
  set moved {}
  foreach name [changed_shapes $before $after] {
    if {[dict exists $before $name]} {
      lappend moved $name
    }
  }
  return $moved
}

# Nets whose shapes on those layers differ between two records
proc changed_shapes {before after} {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set now [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$was ne $now} {
      lappend changed $name
    }
  }
  return $changed
}


# Master and place of every cell but fill, by name
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set record [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [expr {[$master isBlock] || [is_physical $master] ? "fixed" : "cell"}]]
  }
  return $record
}

# Wire shapes of every signal net, by name
proc wire_record {} {
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set record [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set items {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend items [concat [$via getName] [$shape getViaXY]]
      } else {
        lappend items [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set record [$net getName] [lsort $items]
  }
  return $record
}

# Cells added, removed, resized and moved between two cell records
proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set was [dict get $before $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $was 1 3] ne [lrange $now 1 3]} {
      dict lappend changes moved $name
    }
  }
  dict for {name was} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Nets whose wires differ between two records, as those that were given to
# the router and those that were held
proc wire_changes {before after routed} {
  set rerouted {}
  set disturbed {}
  dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
      if {[dict exists $routed $name]} {
        lappend rerouted $name
      } else {
        lappend disturbed $name
      }
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name] && ![dict exists $routed $name]} {
      lappend disturbed $name
    }
  }
  list $rerouted $disturbed
}

# A metal-only change adds, removes, resizes and moves no cell, and leaves
# every net that the router did not get as it was.
proc check_metal_only {changes disturbed} {
  foreach kind {added removed resized moved} {
    if {[llength [dict get $changes $kind]]} {
      fail_check "[llength [dict get $changes $kind]] cells $kind, such as [lindex [dict get $changes $kind] 0]"
    }
  }
  if {[llength $disturbed]} {
    fail_check "[llength $disturbed] held nets have other wires, such as [lindex $disturbed 0]"
  }
}
