# Timing of one level of a hand-off folder in one mode at one corner, from the folder's own files

set folder $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc folder_file {name} {
  set path [file join $::folder $name]
  if {![file isfile $path]} {
    stop "$::folder has no $name"
  }
  return $path
}

# Every SDC of the folder

# A constraint file is read by the integrator's timer as it is, so every
# command must be plain SDC and name nothing but the design's own objects.
set commands {create_clock create_generated_clock current_design set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing
  set_driving_cell set_false_path set_input_delay set_input_transition set_load set_max_capacitance
  set_max_delay set_max_fanout set_max_transition set_min_delay set_multicycle_path set_output_delay
  set_propagated_clock set_timing_derate set_units}
set queries {get_cells get_clocks get_lib_cells get_nets get_pins get_ports all_clocks all_inputs all_outputs
  all_registers list}
set sdcs [lsort [lsearch -all -inline -not -exact [split [exec find $folder -name *.sdc] "\n"] {}]]
if {![llength $sdcs]} {
  stop "$folder holds no SDC"
}
foreach sdc $sdcs {
  set name [string range $sdc [string length $folder]+1 end]
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set number 0
  set statement ""
  foreach line $lines {
    incr number
    append statement $line
    if {[string index $statement end] eq "\\"} {
      set statement [string range $statement 0 end-1]
      continue
    }
    set text [string trim $statement]
    set statement ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }

    # Names in braces are taken as they are; what stays outside is checked.
    set outside [regsub -all {\{[^{}]*\}} $text {{}}]
    if {[regexp {(^|[\s\{"\[])(source|read_sdc|exec|open|file|glob)\M} $outside]
        || [regexp {env\(|(^|[\s\{"])(/|~|\.\./)} $text]} {
      fail "$name line $number names a file outside the folder: [string range $text 0 99]"
      continue
    }
    set command [lindex [regexp -inline {^\S+} $text] 0]
    set unknown {}
    foreach query [regexp -all -inline {\[\s*[^\s\]]+} $outside] {
      set query [string trimleft $query "\[ "]
      if {$query ni $queries} {
        lappend unknown $query
      }
    }
    if {$command ni $commands || [llength $unknown] || [string first "\$" $outside] >= 0} {
      fail "$name line $number is no plain SDC: [string range $text 0 99]"
    }
  }
}
if {$failures} {
  exit 1
}

# Libraries: the kit's by the folder's list, then the partitions' own

set kit_dir $::env(KIT_LIB_DIR)
set kit_libraries {}
set channel [open [folder_file kit_libraries.txt]]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(SS|FF|TT) ([0-9a-f]{64}) (\S+)$} $line -> library_corner hash library]} {
    close $channel
    stop "kit_libraries.txt: unread line: $line"
  }
  if {$library_corner eq $corner} {
    lappend kit_libraries [file join $kit_dir $library]
  }
}
close $channel
if {![llength $kit_libraries]} {
  stop "kit_libraries.txt names no library at $corner"
}

if {$level in {fxdm_top fxdm_top_deep}} {
  set level_folder ""
  set partitions {}
  foreach path [lsort [glob -nocomplain -type d -directory $folder *]] {
    if {[file tail $path] ne "timing"} {
      lappend partitions [file tail $path]
    }
  }
} else {
  set level_folder $level
  set partitions {}
}

# The reader's messages go to a log that is searched after each step.
proc quietly {step script {allowed {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    stop "$step: $message"
  }
  foreach line [split $log "\n"] {
    if {$allowed ne "" && [regexp $allowed $line]} {
      continue
    }
    if {[regexp -nocase {warning|error|not found|matches nothing|does nothing} $line]} {
      stop "$step: $line"
    }
  }
}

foreach library $kit_libraries {
  if {![file isfile $library]} {
    stop "the kit has no [file tail $library]"
  }
  # The kit's own tables give some arcs from an output pin, which the reader skips.
  quietly "kit library [file tail $library]" { read_liberty $library } {^Warning 1212: .* timing group from output port\.$}
}
foreach partition $partitions {
  set library [folder_file $partition/${partition}_$corner.lib]
  quietly "library $partition" { read_liberty $library }
}

set netlist [folder_file [file join $level_folder $level.v]]
quietly "netlist" { read_verilog $netlist }
quietly "link" { link_design $level }
set sdc [folder_file [file join $level_folder ${level}_${mode}_$corner.sdc]]
quietly "constraints" { read_sdc $sdc }
set spef [folder_file [file join $level_folder ${level}_$corner.spef]]
quietly "parasitics" { read_spef $spef }

# Figures against the flow's report
set figures [dict create \
  setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
  hold_wns_ps [worst_slack -min] hold_tns_ps [total_negative_slack -min]]

set report_name timing/${level}_${mode}_$corner.txt
set channel [open [folder_file $report_name]]
set reported [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(setup_wns_ps|setup_tns_ps|hold_wns_ps|hold_tns_ps) (-?[0-9]+\.[0-9]{3})$} $line -> key value]} {
    dict set reported $key $value
  }
}
close $channel

# The report and this session use the same timer on the same parasitics, so
# a figure must equal the reported one to the report's last digit (1 fs).
foreach key {setup_wns_ps hold_wns_ps setup_tns_ps hold_tns_ps} {
  if {![dict exists $reported $key]} {
    fail "$report_name has no $key"
    continue
  }
  set value [dict get $figures $key]
  set expected [dict get $reported $key]
  set line [format "%s %s %s %s: %.3f, report %s" $level $mode $corner $key $value $expected]
  if {[format %.3f $value] eq $expected} {
    puts "PASS $line"
  } else {
    fail $line
  }
}
exit [expr {$failures ? 1 : 0}]
