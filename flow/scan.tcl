# Scan flop swap and chain stitching on the database

# SDFH twin of a plain rising-edge flop, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  global_connect
  puts "Scan swap: $count flops replaced by their SDFH twins"
  return $count
}

# Port that clocks a register, through clock buffers, inverters and gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    switch -glob $master {
      ICG* {set input CLK}
      BUF* - HB* - INV* - CKINV* {set input A}
      default {return ""}
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one stripe walked band by band of rows, in alternating direction
proc order_chain {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list [expr {$y / $band}] $x $inst]
  }
  set ordered {}
  set rows [lsort -integer -index 0 $keyed]
  set current ""
  set row {}
  set flip 0
  foreach item [concat $rows [list [list end 0 ""]]] {
    lassign $item key x inst
    if {$key ne $current && [llength $row]} {
      set row [lsort -integer -index 1 $row]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend ordered [lindex $entry 2]
      }
      set flip [expr {!$flip}]
      set row {}
    }
    set current $key
    if {$inst ne ""} {
      lappend row $item
    }
  }
  return $ordered
}

# The flops of each clock are split into vertical stripes of equal count, one
# stripe to a chain.
proc stitch_scan_chains {chains no_end_pattern buffer_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [expr {[$block getDbUnitsPerMicron] * 2}]

  # flops by clock source
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend by_clock [clock_source $inst] $inst
    }
  }
  foreach source [dict keys $by_clock] {
    if {![dict exists $chains $source]} {
      error "scan flops clocked from '$source' have no chain"
    }
  }

  set report {}
  dict for {clock ports} $chains {
    lassign $ports inputs outputs
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set count [llength $inputs]
    set by_x {}
    foreach inst $flops {
      lappend by_x [list [lindex [inst_center $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set total [llength $by_x]

    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set stripe {}
      foreach item [lrange $by_x $first $last] {
        lappend stripe [lindex $item 1]
      }
      set order [order_chain $stripe $band]

      # A chain must not end on a synchronizer's first stage.
      set end [expr {[llength $order] - 1}]
      while {$end >= 0 && [string match $no_end_pattern [[lindex $order $end] getName]]} {
        incr end -1
      }
      if {$end < 0 && [llength $order]} {
        error "chain $chain of $clock holds only synchronizer first stages"
      }
      if {$end >= 0 && $end != [llength $order] - 1} {
        set tail [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $tail
      }

      set previous [port_net $block [lindex $inputs $chain]]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
          $output connect $previous
        }
      }

      # output port: a buffer from the last flop takes the place of the tie cell
      set out_net [port_net $block [lindex $outputs $chain]]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          if {![string match TIE* [[$tie getMaster] getName]]} {
            error "[lindex $outputs $chain] is driven by [$tie getName], not a tie cell"
          }
          odb::dbInst_destroy $tie
        }
      }
      set buffer_name scan_buffer_[string map {[ _ ] {}} [lindex $outputs $chain]]
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $buffer_name]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      if {[llength $order]} {
        lassign [inst_center [lindex $order end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      lappend report [list $clock [lindex $inputs $chain] [lindex $outputs $chain] [llength $order]]
    }
  }
  global_connect
  return $report
}
