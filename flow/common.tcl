# Set-up shared by every layout stage

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

source flow/scan.tcl
source flow/checks.tcl
source flow/pins.tcl
source flow/spares.tcl
source flow/$level/settings.tcl

proc read_libraries {corner} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}

proc read_physical {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# Tool-specific settings, if the make include names a file of them
proc source_hook {stage} {
  set hook [expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : ""}]
  if {$hook ne ""} {
    source $hook
    if {[llength [info procs hook_$stage]]} {
      hook_$stage
    }
  }
}

proc write_report {file script} {
  sta::redirect_file_begin $file
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} {
    error $message
  }
}

# Output delays against a reference pin
#
# Sign-off's timer checks an output against the late clock arrival at its
# reference pin for setup and the early one for hold, and gives no credit for
# clock path that the launching register shares with that pin. The router's
# timer takes the opposite arrivals and gives the credit, so with our 5%
# derates it reads such outputs tighter than sign-off. Each output delay is
# moved by the pin's spread between early and late, less the shared part. A
# port whose launch cannot be traced keeps its delays.

# Early and late arrival of a clock's rising edge at a pin
proc clock_window {clock pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail_check "no rising $clock edge reaches [get_full_name $pin] at $corner"
  }
  list $early $late
}

# Driver pins of the clock path to a clock pin, nearest first, ending at the
# clock port; empty where the path leaves the buffers and clock gates
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $drivers] < 64} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [lappend drivers [[lindex $ports 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend drivers [$inst getName]/[[$driver getMTerm] getName]
    set inputs {}
    set clocks {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} {
          lappend clocks $candidate
        }
      }
    }
    if {[llength $inputs] != 1} {
      set inputs $clocks
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Clock pins of the registers and blocks whose data reaches an output port
# through logic; empty where a path starts elsewhere
proc launch_clock_pins {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict size $seen] > 200} {
      return {}
    }
    set inst [$driver getInst]
    set clocks {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clocks $iterm
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $clocks]} {
      lappend found {*}$clocks
    } elseif {[[$inst getMaster] isBlock]} {
      return {}
    } else {
      lappend queue {*}$inputs
    }
  }
  return $found
}

# Output delays that count from a reference pin: {port clock side delay pin}
proc output_references {} {
  set file [file join $::level_dir reports output_references.sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $file
  set references {}
  foreach line $lines {
    if {![string match "set_output_delay *-reference_pin*" $line]} {
      continue
    }
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](?: -(min|max))? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> delay clock side pin port]} {
      fail_check "unread output delay: $line"
    }
    foreach side [expr {$side eq "" ? {min max} : $side}] {
      lappend references [list $port $clock $side $delay $pin]
    }
  }
  return $references
}

# Moves each output delay by the spread of its reference pin's arrival, less
# the part of the clock path shared with the launching registers, at the
# corner where that is least. Returns the number of delays moved.
proc match_output_references {references corners} {
  set block [ord::get_db_block]
  set paths [dict create]
  set shared [dict create]
  set spreads [dict create]
  set moved 0
  foreach reference $references {
    lassign $reference port clock side delay pin
    if {![dict exists $paths $pin]} {
      set iterm [$block findITerm $pin]
      dict set paths $pin [expr {$iterm eq "NULL" ? {} : [clock_drivers $iterm]}]
    }
    set reference_path [dict get $paths $pin]

    # deepest point that each launch shares with the reference pin
    if {![dict exists $shared $port $pin]} {
      set points {}
      set launches [launch_clock_pins $port]
      foreach launch $launches {
        set launch_path [clock_drivers $launch]
        set common ""
        foreach driver $reference_path {
          if {$driver in $launch_path} {
            set common $driver
            break
          }
        }
        if {$common eq ""} {
          set points {}
          break
        }
        lappend points $common
      }
      dict set shared $port $pin [lsort -unique $points]
    }
    set points [dict get $shared $port $pin]
    if {![llength $points]} {
      continue
    }

    set shift ""
    foreach corner $corners {
      foreach point [concat [list $pin] $points] {
        if {![dict exists $spreads $corner $point]} {
          set object [expr {[string first / $point] < 0 ? [get_ports $point] : [get_pins $point]}]
          lassign [clock_window $clock $object $corner] early late
          dict set spreads $corner $point [expr {$late - $early}]
        }
      }
      set credit [tcl::mathfunc::max {*}[lmap point $points {dict get $spreads $corner $point}]]
      set amount [expr {[dict get $spreads $corner $pin] - $credit}]
      set shift [expr {$shift eq "" ? $amount : min($shift, $amount)}]
    }
    set shift [expr {max(0.0, $shift)}]
    set value [expr {$side eq "max" ? $delay - $shift : $delay + $shift}]
    set_output_delay $value -clock [get_clocks $clock] -$side -reference_pin [get_pins $pin] [get_ports $port]
    incr moved
  }
  return $moved
}
