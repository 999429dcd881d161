# Clock arrivals at the top's registers and the partition clock pins, and the scan enable tree

# Rising-edge arrival at a pin in ps, midway between early and late
proc clock_arrival {clock pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail_check "no rising $clock edge reaches [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# Arrivals at the top's own rising-edge registers, without the partition
# pins and the clock gates
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend arrivals [clock_arrival $clock $pin $corner]
  }
  return $arrivals
}

proc partition_clock_pin {inst clock} {
  get_pins [$inst getName]/$clock
}

# Mean insertion delay of a partition at each corner, from its own report,
# or the default at SS (and 60% of it at FF) while it has no tree
proc partition_insertion {report default} {
  set insertion [dict create SS $default FF [expr {0.6 * $default}] source "default"]
  if {$report ne "" && [file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach corner {SS FF} {
      if {![regexp "mean_latency_ps_$corner (\[0-9.\]+)" $text -> value]} {
        fail_check "$report gives no mean latency at $corner"
      }
      dict set insertion $corner $value
    }
    dict set insertion source $report
  }
  return $insertion
}

# Insertion delays of both partitions, from the reports that the make
# include names in the environment
proc partition_insertions {default} {
  set insertions [dict create]
  foreach kind {demux member} {
    set variable [string toupper $kind]_CLOCK_LATENCY
    set report [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    dict set insertions $kind [partition_insertion $report $default]
  }
  return $insertions
}

# Lead of each partition pin over the top's mean arrival at a corner: a
# number of ps, or the partition's own insertion delay
proc pin_leads {roles settings insertions corner} {
  set leads [dict create]
  dict for {role inst} $roles {
    set kind [expr {$role eq "demux" ? "demux" : "member"}]
    set lead [dict get $settings $kind]
    if {$lead eq "insertion"} {
      set lead [dict get [dict get $insertions $kind] $corner]
    }
    dict set leads $role $lead
  }
  return $leads
}

# Arrivals at each corner: the top's mean, and each partition pin with its
# lead and its offset from the target (negative is early)
proc clock_arrivals {clock roles settings insertions} {
  set arrivals [dict create]
  foreach corner {SS FF} {
    set mean [mean_clock_arrival $clock $corner]
    set leads [pin_leads $roles $settings $insertions $corner]
    set registers [register_arrivals $clock $corner]
    dict set arrivals $corner top_mean $mean
    dict set arrivals $corner top_min [tcl::mathfunc::min {*}$registers]
    dict set arrivals $corner top_max [tcl::mathfunc::max {*}$registers]
    dict for {role inst} $roles {
      set arrival [clock_arrival $clock [partition_clock_pin $inst $clock] $corner]
      set lead [dict get $leads $role]
      dict set arrivals $corner $role [list $arrival $lead [expr {$arrival - $mean + $lead}]]
    }
  }
  return $arrivals
}

proc write_clock_arrivals {file stage clock roles settings insertions} {
  set arrivals [clock_arrivals $clock $roles $settings $insertions]
  write_report $file {
    puts "stage $stage"
    dict for {kind insertion} $insertions {
      puts [format "%s insertion delay %.1f ps at SS and %.1f ps at FF, from %s" $kind \
        [dict get $insertion SS] [dict get $insertion FF] [dict get $insertion source]]
    }
    puts "pin arrival, lead over the top's mean and offset from the target, in ps"
    foreach corner {SS FF} {
      set values [dict get $arrivals $corner]
      puts [format "top_mean_ps_%s %.1f" $corner [dict get $values top_mean]]
      puts [format "top_min_ps_%s %.1f" $corner [dict get $values top_min]]
      puts [format "top_max_ps_%s %.1f" $corner [dict get $values top_max]]
      dict for {role inst} $roles {
        lassign [dict get $values $role] arrival lead offset
        puts [format "%s_ps_%s %.1f lead %.1f offset %+.1f" $role $corner $arrival $lead $offset]
      }
    }
  }
  return $arrivals
}

# At SS, where the branches are set, each partition pin is within the
# tolerance of its target.
proc check_clock_arrivals {arrivals roles tolerance} {
  set values [dict get $arrivals SS]
  dict for {role inst} $roles {
    lassign [dict get $values $role] arrival lead offset
    if {abs($offset) > $tolerance} {
      fail_check [format "the %s clock pin is %+.1f ps off its target at SS" $role $offset]
    }
  }
}

# The scan enable reaches its loads through buffers, none of which drives
# more than the given number of pins.
proc check_enable_tree {port limit} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set loads 0
  set widest 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  puts "Scan enable: $loads loads behind $buffers buffers, at most $widest on one net"
  if {$widest > $limit} {
    fail_check "a net of the $port tree drives $widest pins, over $limit"
  }
}
