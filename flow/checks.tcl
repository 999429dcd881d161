# Checks that stop a stage with an error

proc fail_check {message} {
  puts "CHECK FAILED: $message"
  error "check failed: $message"
}

# Constraints that name nothing or do nothing are errors.
proc read_sdc_checked {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail_check "constraints $file: $message"
  }
  set bad {}
  foreach line [split $log "\n"] {
    if {[regexp {not found|does nothing|matches nothing|ERROR} $line]} {
      lappend bad $line
    }
  }
  if {[llength $bad]} {
    fail_check "constraints $file match nothing in [llength $bad] places"
  }
}

proc check_constrained {{allowed {}}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  set unconstrained {}
  set listing 0
  foreach line [split $log "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Warning|^\[WARNING} $line]} {
      set listing 0
      if {![regexp {unconstrained} $line]} {
        puts $line
        fail_check "timing set-up: $line"
      }
    }
    set endpoint [string trim $line]
    if {$listing && $endpoint ne ""} {
      set excused 0
      foreach pattern $allowed {
        if {[string match $pattern $endpoint]} {
          set excused 1
        }
      }
      if {!$excused} {
        lappend unconstrained $endpoint
      }
    }
  }
  if {[llength $unconstrained]} {
    puts "Unconstrained endpoints: [lrange $unconstrained 0 19]"
    fail_check "[llength $unconstrained] unconstrained endpoints"
  }
}

# Macros are placed and fixed, inside the core, on the manufacturing grid,
# in an allowed orientation, and clear of each other.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail_check "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $orientations} {
      fail_check "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail_check "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail_check "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        fail_check "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [llength $boxes] placed legally"
}

# Every supply pin is on a supply net, and the grid holds together.
proc check_supplies {nets stage} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose} {
    fail_check "$loose supply pins are unconnected"
  }
  foreach net $nets {
    set options [list -net $net]
    if {$stage eq "floorplan"} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      fail_check "power grid of $net: $message"
    }
  }
}

# Area of a union of boxes {x0 y0 x1 y1}
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reach} {
        set covered [expr {$covered + $y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        set covered [expr {$covered + $y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# Cell area (taps included, fill excluded) over the core less macros and halos
proc start_utilization {halo_x halo_y {spares 1}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set blocked {}
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list \
        [expr {max([$box xMin] / $dbu - $halo_x, $core_x0)}] \
        [expr {max([$box yMin] / $dbu - $halo_y, $core_y0)}] \
        [expr {min([$box xMax] / $dbu + $halo_x, $core_x1)}] \
        [expr {min([$box yMax] / $dbu + $halo_y, $core_y1)}]]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]
              && ($spares || ![is_spare $inst])} {
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [expr {$cells / ($core_area - [union_area $blocked])}]
}
