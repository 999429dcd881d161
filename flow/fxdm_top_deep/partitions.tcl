# Partition and port procedures of the top

# Member index from the receive port that feeds it, back through its port
# buffer and any buffers or hold delay cells that repair put in between
proc member_index {inst} {
  set net [[$inst findITerm rx_valid] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^rx([0-9]+)_valid$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  fail_check "[$inst getName] is fed by no rx<m>_valid port"
}

# Instances by part: member0 to member3 and demux
proc partition_roles {} {
  set members [macro_insts fxdm_member_deep]
  set demuxes [macro_insts fxdm_demux]
  if {[llength $members] != 4 || [llength $demuxes] != 1} {
    fail_check "expected four fxdm_member_deep and one fxdm_demux, found [llength $members] and [llength $demuxes]"
  }
  set roles [dict create demux [lindex $demuxes 0]]
  foreach inst $members {
    dict set roles member[member_index $inst] $inst
  }
  foreach index {0 1 2 3} {
    if {![dict exists $roles member$index]} {
      fail_check "no member is fed by rx${index}_valid"
    }
  }
  return $roles
}

# Deepest reach of a signal pin into a block from its nearest edge
proc pin_depth {master} {
  set width [$master getWidth]
  set height [$master getHeight]
  set depth 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set reach [tcl::mathfunc::min [$box yMax] [$box xMax] \
          [expr {$height - [$box yMin]}] [expr {$width - [$box xMin]}]]
        set depth [expr {max($depth, $reach)}]
      }
    }
  }
  return $depth
}

# One top chain through the partition's own chains in series: the input port
# feeds chain 0, each chain's output feeds the next one's input, and the last
# output drives the output port in place of its tie cell. A partition's scan
# outputs are driven from deep inside it and are slow, so each one gets a
# buffer of its own at the pin.
proc stitch_partition_chain {inst input_port output_port count buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set previous [port_net $block $input_port]
  set pin_nets {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set scan_in [$inst findITerm "scan_in\[$chain\]"]
    set scan_out [$inst findITerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail_check "[$inst getName] has no scan chain $chain"
    }
    $scan_in disconnect
    $scan_in connect $previous

    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
      $scan_out connect $out_net
    }
    set buffer [odb::dbInst_create $block $master [$inst getName]_scan_buffer_$chain]
    set previous [odb::dbNet_create $block [$inst getName]_scan_$chain]
    [$buffer findITerm A] connect $out_net
    [$buffer findITerm Y] connect $previous
    set pin [$scan_out getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    lappend pin_nets [$out_net getName]
  }

  set out_net [port_net $block $output_port]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$out_net getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set bterm [$block findBTerm $output_port]
  $bterm disconnect
  if {[llength [$out_net getITerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  $bterm connect $previous
  global_connect

  # Repairs would take the buffers out again, since scan paths are timed in
  # shift mode only. Holding the short nets at the pins keeps them, and the
  # long nets behind them are still repaired.
  set_dont_touch [get_nets $pin_nets]
  list [$inst getName] $input_port $output_port $count
}

# No top cell over a partition or inside its halo
proc check_partition_keepouts {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin_x [expr {round($halo_x * $dbu)}]
  set margin_y [expr {round($halo_y * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr intruders
        if {$intruders <= 10} {
          puts "Cell [$inst getName] lies over a partition or its halo"
        }
      }
    }
  }
  if {$intruders} {
    fail_check "$intruders cells lie over partitions or their halos"
  }
  puts "Partitions: no top cell over them or their halos"
}

# The mux status registers stand in a column beside their west pins, one a
# row. They are fixed while the rest is placed around them and released to
# the legalizer afterwards.
proc place_mux_registers {patterns offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set step_x [$site getWidth]
  set step_y [$site getHeight]

  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[string match mux_* [$bterm getName]]} {
      lappend pin_ys [[$bterm getBBox] yMin]
    }
  }
  if {![llength $pin_ys]} {
    fail_check "no mux_* port"
  }
  set middle [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers [$inst getName]
        break
      }
    }
  }
  if {![llength $registers]} {
    fail_check "no mux status register matches $patterns"
  }
  set registers [lsort -dictionary $registers]

  set x [expr {$row_x + (([$core xMin] + round($offset * $dbu) - $row_x) / $step_x) * $step_x}]
  set first_row [expr {($middle - $row_y) / $step_y - [llength $registers] / 2}]
  set fixed {}
  set index 0
  foreach name $registers {
    set inst [$block findInst $name]
    $inst setLocation $x [expr {$row_y + ($first_row + $index) * $step_y}]
    $inst setPlacementStatus FIRM
    lappend fixed $inst
    incr index
  }
  puts [format "Mux status registers: %d beside the west pins at x %.2f" [llength $fixed] [expr {double($x) / $dbu}]]
  return $fixed
}

# A fence region for the registers that match the patterns, and for the
# logic of their input cones back to other registers, ports and partitions.
# Cells that match an excluded pattern or are already in a region stay out.
proc create_placement_region {name box patterns excluded} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]

  set registers {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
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
    fail_check "no cell matches the patterns of placement region $name"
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
  lassign $box x0 y0 x1 y1
  set room [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "Placement region %s: %d registers and %d cells of their input cones, %.1f um2 in %.1f um2 (%.1f%%)" \
    $name [llength $registers] $cone $area $room [expr {100 * $area / $room}]]
  return $region
}

# Box in um from a corner point in database units and offsets in um
proc offset_box {x y offsets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $offsets x0 y0 x1 y1
  list [format %.3f [expr {double($x) / $dbu + $x0}]] [format %.3f [expr {double($y) / $dbu + $y0}]] \
    [format %.3f [expr {double($x) / $dbu + $x1}]] [format %.3f [expr {double($y) / $dbu + $y1}]]
}

# Boxes in um along the die edges, each as deep as the depth given for its edge
proc edge_keepouts {depths} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {double([$die xMin]) / $dbu}]
  set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y1 [expr {double([$die yMax]) / $dbu}]
  set boxes {}
  dict for {edge depth} $depths {
    switch $edge {
      south {lappend boxes [list $x0 $y0 $x1 [expr {$y0 + $depth}]]}
      north {lappend boxes [list $x0 [expr {$y1 - $depth}] $x1 $y1]}
      west {lappend boxes [list $x0 $y0 [expr {$x0 + $depth}] $y1]}
      east {lappend boxes [list [expr {$x1 - $depth}] $y0 $x1 $y1]}
      default {fail_check "no die edge $edge"}
    }
  }
  return $boxes
}

proc remove_placement_regions {regions} {
  foreach region $regions {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Ports that sources of the clocks drive
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# Signal ports that carry a value: a net with a cell on it, and no tie cell
# driving it
proc live_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Every live port but the clocks meets exactly one buffer and nothing else.
proc check_port_buffers {} {
  set clocks [clock_ports]
  set bare {}
  set buffered 0
  foreach bterm [live_ports] {
    if {[$bterm getName] in $clocks} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    set iterm [lindex $iterms 0]
    if {[llength $iterms] == 1 && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
        [$iterm isOutputSignal] == ([$bterm getIoType] eq "OUTPUT")} {
      incr buffered
    } else {
      lappend bare [$bterm getName]
    }
  }
  puts "Port buffers: $buffered ports meet a buffer of their own"
  if {[llength $bare]} {
    fail_check "[llength $bare] ports meet no buffer of their own: [lrange $bare 0 4]"
  }
  return $buffered
}
