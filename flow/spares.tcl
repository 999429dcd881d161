# Spare cell groups for metal-only changes

# members of a group, in their order along the row
set spare_group_cells {
  tielo TIELOx1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0 NOR2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  inv_0 INVx1_ASAP7_75t_R
  inv_1 INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc matching_insts {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc by_name {insts} {
  lmap item [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $item 1}
}

proc mean_point {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Target points beside the cells that match, one to each of count slices
# of those cells taken west to east
proc spare_focus_points {patterns count} {
  set insts [matching_insts $patterns]
  if {[llength $insts] < $count} {
    fail_check "spare focus $patterns matches [llength $insts] cells"
  }
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [inst_center $inst] 0] $inst}]]
  set total [llength $by_x]
  set points {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $by_x [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    lappend points [mean_point [lmap item $part {lindex $item 1}]]
  }
  return $points
}

# Centres of a regular columns x rows grid over the core, less those that
# fall on a blocked box
proc spare_grid_points {columns rows blocked} {
  set core [[ord::get_db_block] getCoreArea]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + (2 * $column + 1) * [$core dx] / (2 * $columns)}]
      set y [expr {[$core yMin] + (2 * $row + 1) * [$core dy] / (2 * $rows)}]
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Free stretches of every row: what fixed cells, macros with their halos,
# placement blockages and the keep-out boxes (um) leave
proc spare_free_rows {halo_x halo_y keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set margin_x [expr {[[$inst getMaster] isBlock] ? round($halo_x * $dbu) : 0}]
    set margin_y [expr {[[$inst getMaster] isBlock] ? round($halo_y * $dbu) : 0}]
    lappend taken [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach keepout $keepouts {
    lappend taken [lmap value $keepout {expr {round($value * $dbu)}}]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach item $taken {
      lassign $item x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend spans [list $x0 $x1]
      }
    }
    set free {}
    set from [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $from} {
        lappend free [list $from $x0]
      }
      set from [expr {max($from, $x1)}]
    }
    if {$from < [$box xMax]} {
      lappend free [list $from [$box xMax]]
    }
    lappend rows [list $row [$box yMin] $free]
  }
  return $rows
}

# Site-aligned spot of a width nearest a point: {row_index x y distance}
proc spare_spot {rows width x y} {
  set best {}
  set index 0
  foreach item $rows {
    lassign $item row row_y free
    set rise [expr {abs($row_y - $y)}]
    if {[llength $best] && $rise >= [lindex $best 3]} {
      incr index
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set step [[$row getSite] getWidth]
    foreach span $free {
      lassign $span x0 x1
      set low [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
      set high [expr {$origin + (($x1 - $width - $origin) / $step) * $step}]
      if {$high < $low} {
        continue
      }
      set wanted [expr {$origin + (($x - $width / 2 - $origin) / $step) * $step}]
      set spot_x [expr {min(max($wanted, $low), $high)}]
      set distance [expr {abs($spot_x + $width / 2 - $x) + $rise}]
      if {![llength $best] || $distance < [lindex $best 3]} {
        set best [list $index $spot_x $row_y $distance]
      }
    }
    incr index
  }
  if {![llength $best]} {
    fail_check "no free row space of [expr {double($width) / [[ord::get_db_block] getDbUnitsPerMicron]}] um for spare cells"
  }
  return $best
}

# Cell area of the movable cells that global placement left in each square
# micron, keyed by the square's column and row
proc spare_occupancy {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $dbu}]} {$column * $dbu < [$box xMax]} {incr column} {
      set width [expr {min([$box xMax], ($column + 1) * $dbu) - max([$box xMin], $column * $dbu)}]
      for {set row [expr {[$box yMin] / $dbu}]} {$row * $dbu < [$box yMax]} {incr row} {
        set height [expr {min([$box yMax], ($row + 1) * $dbu) - max([$box yMin], $row * $dbu)}]
        dict incr bins [list $column $row] [expr {$width * $height}]
      }
    }
  }
  return $bins
}

# Centre of the spot for a group of a width near a point that global
# placement left most empty: of the free row stretches within reach (um),
# the one whose surroundings hold the least cell area, a nearer one winning
# where the areas are close. A group placed there moves few cells when the
# rows are legalized.
proc spare_free_point {rows occupancy width x y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set stride [expr {$dbu / 2}]
  set best {}
  foreach item $rows {
    lassign $item row row_y free
    set rise [expr {abs($row_y - $y)}]
    if {$rise > $reach} {
      continue
    }
    set height [[$row getSite] getHeight]
    set row_low [expr {($row_y - $dbu) / $dbu}]
    set row_high [expr {($row_y + $height + $dbu) / $dbu}]
    foreach span $free {
      lassign $span x0 x1
      for {set left $x0} {$left + $width <= $x1} {incr left $stride} {
        set distance [expr {abs($left + $width / 2 - $x) + $rise}]
        if {$distance > $reach} {
          continue
        }
        set area 0
        set squares 0
        for {set column [expr {($left - $dbu) / $dbu}]} {$column <= ($left + $width + $dbu) / $dbu} {incr column} {
          for {set square $row_low} {$square <= $row_high} {incr square} {
            incr squares
            if {[dict exists $occupancy [list $column $square]]} {
              incr area [dict get $occupancy [list $column $square]]
            }
          }
        }
        set cost [expr {double($area) / ($squares * $dbu * $dbu) + 0.25 * double($distance) / $reach}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost [expr {$left + $width / 2}] $row_y]
        }
      }
    }
  }
  if {![llength $best]} {
    fail_check "no free row space within [expr {double($reach) / $dbu}] um of a spare point"
  }
  lrange $best 1 2
}

# Places cells side by side at a spot in the row's orientation, fixed, and
# takes their stretch out of the row's free list.
proc spare_put {rows_name insts x y} {
  upvar 1 $rows_name rows
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [spare_spot $rows $width $x $y] index spot_x row_y
  lassign [lindex $rows $index] row
  set left $spot_x
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  set free {}
  foreach span [lindex $rows $index 2] {
    lassign $span x0 x1
    if {$x1 <= $spot_x || $x0 >= $left} {
      lappend free $span
      continue
    }
    if {$x0 < $spot_x} {
      lappend free [list $x0 $spot_x]
    }
    if {$x1 > $left} {
      lappend free [list $left $x1]
    }
  }
  lset rows $index 2 $free
  list $spot_x $row_y
}

# One group: tie-low on every input, flops clocked from the root net and on
# the scan enable, scan inputs left to the stitching
proc spare_group {index clock_net enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format spare_%02d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set insts {}
  foreach {role master_name} $::spare_group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail_check "no cell $master_name for spares"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {[$iterm isInputSignal]} {
        switch $pin {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $enable_net}
          default {$iterm connect $low}
        }
      }
    }
    lappend insts $inst
  }
  return $insts
}

# Spare groups at the focus points and on the grid, placed and fixed before
# the chains are stitched and the tree is built. The flops stay free of
# dont_touch, because the tree builder stops on such a flop (ODB-0370); they
# are held by their fixed placement alone.
proc insert_spares {focus grid keepouts halo_x halo_y} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm core_clk] getNet]

  # enable net of the design's own scan flops
  set enables [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict incr enables [[$inst findITerm SE] getNet]
    }
  }
  if {![dict size $enables]} {
    fail_check "no scan flop to take the scan enable from"
  }
  set enable_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $enables] 0]
  set flop_master [lindex $::spare_group_cells end]
  if {[lsearch -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] $flop_master] < 0} {
    fail_check "the design's flops do not use $flop_master"
  }

  set dbu [$block getDbUnitsPerMicron]
  set blocked [lmap keepout $keepouts {lmap value $keepout {expr {round($value * $dbu)}}}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    }
  }
  set points {}
  foreach {patterns count} $focus {
    lappend points {*}[spare_focus_points $patterns $count]
  }
  lappend points {*}[spare_grid_points {*}$grid $blocked]

  set rows [spare_free_rows $halo_x $halo_y $keepouts]

  # Where the level's settings ask for it, each group moves from its point
  # to the emptiest stretch within reach, as global placement left the rows.
  # By default it stands as near its point as the fixed cells allow.
  set near_free [expr {[info exists ::spare_placement] && $::spare_placement eq "free"}]
  if {$near_free} {
    set occupancy [spare_occupancy]
    set group_width 0
    foreach {role master_name} $::spare_group_cells {
      incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
    }
  }
  set index 0
  foreach point $points {
    if {$near_free} {
      set point [spare_free_point $rows $occupancy $group_width {*}$point $::spare_reach]
    }
    spare_put rows [spare_group $index $clock_net $enable_net] {*}$point
    incr index
  }
  global_connect

  foreach inst [spare_insts] {
    if {![is_scan_flop $inst]} {
      $inst setDoNotTouch 1
    }
  }
  puts "Spares: $index groups, [llength [spare_insts]] cells"
  return $rows
}

# Cells of a metal change placed beside the spare group nearest the cells
# that match the anchor patterns, fixed and held
proc place_beside_spares {rows_name patterns anchor_patterns} {
  upvar 1 $rows_name rows
  set insts [by_name [matching_insts $patterns]]
  if {![llength $insts]} {
    fail_check "no cell matches $patterns"
  }
  lassign [mean_point [matching_insts $anchor_patterns]] x y
  set best ""
  foreach inst [spare_insts] {
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set group [lindex [split [$best getName] _] 1]
  lassign [mean_point [matching_insts spare_${group}_*]] x y
  foreach inst $insts {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
  }
  lassign [spare_put rows $insts $x $y] spot_x spot_y
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Beside spare group %s: %d cells at %.3f %.3f" $group [llength $insts] \
    [expr {double($spot_x) / $dbu}] [expr {double($spot_y) / $dbu}]]
}

# Whether a cell does logic work: an output that reaches a load other than
# the scan path, or an input off the tie cells
proc spare_state {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[reaches_logic $net [string match TIE* [[$inst getMaster] getName]]]} {
        return used
      }
    } elseif {$pin ni {CLK SE SI}} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return used
      }
    }
  }
  return free
}

# A scan input, or a scan output port through buffers, is no logic load,
# and neither is a spare for a tie cell.
proc reaches_logic {net tie} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([is_scan_flop $load] && $pin eq "SI") || ($tie && [is_spare $load])} {
        continue
      }
      if {[string match BUF* [[$load getMaster] getName]] || [string match HB* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
        continue
      }
      return 1
    }
  }
  return 0
}

# Table of the spares and the cells held beside them
proc write_spares_table {file extra_patterns source} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set insts [concat [spare_insts] [matching_insts $extra_patterns]]
  if {![llength [spare_insts]]} {
    fail_check "no spare cells in $source"
  }
  set channel [open $file.partial w]
  puts $channel "# Spare cells of [$block getName] in $source, written by flow/spares.tcl"
  puts $channel [format "%-48s %-22s %9s %9s %s" name cell x_um y_um state]
  set counts [dict create used 0 free 0]
  foreach inst [by_name $insts] {
    lassign [$inst getLocation] x y
    set state [spare_state $inst]
    dict incr counts $state
    puts $channel [format "%-48s %-22s %9.3f %9.3f %s" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}] $state]
  }
  close $channel
  file rename -force $file.partial $file
  puts "Spares table: [llength $insts] cells, [dict get $counts used] used, [dict get $counts free] free"
}

# Record of each spare's cell and place at the end of placement, with the
# cells held beside them
proc write_spare_places {file extra_patterns} {
  set channel [open $file w]
  foreach inst [concat [spare_insts] [matching_insts $extra_patterns]] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $channel
}

# Later stages may neither remove, resize nor move a spare or a cell held
# beside them.
proc check_spares_held {file} {
  if {![file exists $file]} {
    fail_check "no record of the spares' places: $file"
  }
  set block [ord::get_db_block]
  set channel [open $file]
  set records [split [string trim [read $channel]] "\n"]
  close $channel
  set changed {}
  foreach record $records {
    lassign $record name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend changed "$name resized to [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || ![$inst isFixed]} {
      lappend changed "$name moved"
    }
  }
  if {[llength $changed]} {
    fail_check "[llength $changed] spares changed since placement, such as [lrange $changed 0 2]"
  }
  puts "Spares: [llength $records] held as placed"
}
