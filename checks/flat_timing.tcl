# Flat timing of the top and its partitions, one corner and mode a session

set corner $::env(CORNER)
set mode $::env(MODE)
set report_file $::env(REPORT_FILE)

# Liberty's output-port timing groups in the kit's SIMPLE libraries
suppress_msg 1212

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
# The deep derivative's top stands in for the release's where TOP names it.
set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "fxdm_top"}]
link_design $top

read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(PARTITION_SPEFS) {
  read_spef -path $instance $spef
}
read_sdc $::env(SDC_FILE)

# OpenSTA passes no clock edge through a clock gate whose enable is held at 1,
# which would leave most registers untimed in shift. There scan_en is held at
# the scan flops' select pins instead of its port, and their D inputs, which
# shift ignores, are not timed.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical * -filter "ref_name =~ SDFH*"]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
  set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]
}

# Placed levels have no clock tree, and their clock nets would be timed as one
# huge net, so clocks stay ideal until every level is routed.
set routed [expr {$::env(ROUTED) eq "all"}]
if {$routed} {
  set_propagated_clock [all_clocks]
  puts "$corner $mode: routed netlists with extracted parasitics, clocks propagated"
} else {
  set stages [join [lmap {level stage} $::env(STAGES) {string cat $level " " $stage}] ", "]
  puts "$corner $mode: placed netlists with estimated parasitics where a level is not yet routed\
($stages), clocks ideal"
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}

# Paths across levels, as the timing budgets document lists them
set member_status {u_member*/rd_ready u_member*/rd_frame u_member*/rd_frame_taken
  u_member*/oh_lock* u_member*/mf_lock* u_member*/crc_error* u_member*/oh_c* u_member*/frame_start
  u_member*/fill* u_member*/overflow}
set table_access {u_demux/sched_req u_demux/sched_write u_demux/sched_table u_demux/sched_entry*
  u_demux/sched_word* u_demux/sched_wdata*}
set demux_answers {u_demux/cal_active u_demux/sched_done u_demux/sched_error u_demux/sched_rdata*}
set scan_pins {u_member*/scan_in* u_member*/scan_out* u_demux/scan_in* u_demux/scan_out*}

set groups [list \
  "rx pins to member input registers" [list -from [get_ports {rx0_* rx1_* rx2_* rx3_*}]] \
  "member rd_data to demux input registers" \
    [list -through [get_pins u_member*/rd_data*] -through [get_pins u_demux/member_data*]] \
  "member rd_ready, rd_frame and status to top registers" [list -through [get_pins $member_status]] \
  "grp_advance to member readers and demux counter" \
    [list -through [get_pins {u_member*/rd_advance u_demux/advance}]] \
  "grp_frame to demux" [list -through [get_pins u_demux/frame]] \
  "rd_start, cal_next and partition resets" \
    [list -through [get_pins {u_member*/rd_start u_member*/core_rst_n u_demux/cal_next u_demux/core_rst_n}]] \
  "register file to demux table access" [list -through [get_pins $table_access]] \
  "demux cal_active and table answers to top" [list -through [get_pins $demux_answers]] \
  "demux client registers to client_* pins" \
    [list -to [get_ports {client_data[*] client_valid[*] client_id[*]}]] \
  "top alarm registers to mux_* pins" [list -to [get_ports {mux_ca mux_alarm[*]}]] \
  "scan links between levels" [list -through [get_pins $scan_pins]]]

# Every functional group must be timed in func, and the scan links in shift.
proc required {mode name} {
  expr {($mode eq "shift") == ($name eq "scan links between levels")}
}

# Clock arrival midway between early and late, as sign-off takes it, or
# nothing where no clock edge arrives
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

# The top's own core_clk registers, outside the partitions
set own_arrivals {}
if {$routed} {
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin]
    if {[string first / $name] == [string last / $name] && $arrival ne ""} {
      lappend own_arrivals $arrival
    }
  }
  if {![llength $own_arrivals]} {
    puts "FAIL no register of the top's own on core_clk"
    exit 1
  }
}
set top_mean [expr {[llength $own_arrivals] ? [tcl::mathop::+ {*}$own_arrivals] / [llength $own_arrivals] : 0.0}]

set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[clock_arrival $pin] eq ""} {
    incr unclocked
  }
}
if {$unclocked} {
  puts "FAIL $unclocked registers get no clock edge"
  exit 1
}

# The top's port budgets count from the mean clock arrival at its own
# registers. The SDC is read before the clocks are propagated, so its port
# delays count from the ideal edge, and a path from an input port or to an
# output port is moved here by that mean. Top ports are the pins without a
# hierarchy separator.
proc worst_slack {arguments delay top_mean} {
  set worst ""
  foreach path_end [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    set sign [expr {$delay eq "max" ? 1 : -1}]
    if {[string first / [get_full_name [get_property $path_end startpoint]]] < 0} {
      set slack [expr {$slack - $sign * $top_mean}]
    }
    if {[string first / [get_full_name [get_property $path_end endpoint]]] < 0} {
      set slack [expr {$slack + $sign * $top_mean}]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

sta::redirect_file_begin $report_file
puts "Flat timing at $corner in $mode"
if {$routed} {
  puts [format "The summary moves port paths by the top's mean clock arrival, %.1f ps. Paths below are as timed." $top_mean]
}
sta::redirect_file_end

set failures 0
puts [format "%-56s %10s %10s" "path" "setup (ps)" "hold (ps)"]
foreach {name arguments} $groups {
  set row {}
  set flag ""
  foreach delay {max min} {
    set slack [worst_slack $arguments $delay $top_mean]
    if {$slack eq ""} {
      lappend row "none"
      if {[required $mode $name]} {
        puts "FAIL $name: no $delay path timed"
        incr failures
      }
      continue
    }
    lappend row [format "%.1f" $slack]
    if {$slack < 0} {
      set flag "FAIL "
      incr failures
    }
    sta::redirect_file_append_begin $report_file
    puts "\n$name, worst [expr {$delay eq "max" ? "setup" : "hold"}] path"
    report_checks {*}$arguments -path_delay $delay -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
  puts [format "%-56s %10s %10s" "$flag$name" {*}$row]
}

# Demux output registers against the top's own registers (design review R8)
if {$mode eq "func"} {
  if {$routed} {
    # An arrival query can free the path ends, so the registers are collected first.
    set client_pins {}
    foreach path_end [find_timing_paths -to [get_ports {client_data[*] client_valid[*] client_id[*]}] \
        -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
      lappend client_pins [clock_pin [get_property $path_end startpoint]]
    }
    set client {}
    foreach pin $client_pins {
      if {$pin ne ""} {
        lappend client {*}[clock_arrival $pin]
      }
    }
    if {![llength $client]} {
      puts "FAIL clock arrivals: no client register found"
      incr failures
    } else {
      set client_mean [expr {[tcl::mathop::+ {*}$client] / [llength $client]}]
      puts [format "clock arrival: top registers %.1f ps on average (%d), demux client registers %.1f to %.1f ps\
(%.1f on average, %d), so %+.1f ps from the top's mean" $top_mean [llength $own_arrivals] \
        [tcl::mathfunc::min {*}$client] [tcl::mathfunc::max {*}$client] $client_mean [llength $client] \
        [expr {$client_mean - $top_mean}]]
    }
  } else {
    puts "clock arrival: not measured, the clocks are ideal until every level has its tree"
  }
}

# Each member's clock lead where it is asked for (design review R23): the
# pin arrives ahead of the top's mean by the member's insertion delay, so
# that the member's registers switch with the top's.
if {[info exists ::env(MEMBER_LEADS)] && $::env(MEMBER_LEADS) ne ""} {
  if {$routed} {
    foreach index {0 1 2 3} {
      set member u_member$index
      # The pin is a hierarchy pin without an arrival of its own, so the
      # member's clock root input inside it stands for it.
      set pin_arrival ""
      foreach leaf [get_pins -quiet -of_objects [get_nets $member/core_clk] -filter "direction == input"] {
        set pin_arrival [clock_arrival $leaf]
      }
      set registers {}
      foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
        if {[string match $member/* [get_full_name $pin]]} {
          set arrival [clock_arrival $pin]
          if {$arrival ne ""} {
            lappend registers $arrival
          }
        }
      }
      if {$pin_arrival eq "" || ![llength $registers]} {
        puts "FAIL clock lead of $member: no clock arrival at its pin or registers"
        incr failures
        continue
      }
      set member_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      puts [format "clock lead: %s pin at %.1f ps leads the top's mean by %.1f ps, its %d registers %.1f ps on\
average, so %+.1f ps from the top's mean" $member $pin_arrival [expr {$top_mean - $pin_arrival}] \
        [llength $registers] $member_mean [expr {$member_mean - $top_mean}]]
    }
  } else {
    puts "clock lead: not measured, the clocks are ideal until every level has its tree"
  }
}

if {$failures} {
  puts "flat timing at $corner in $mode: FAIL ($failures), paths in $report_file"
  exit 1
}
puts "flat timing at $corner in $mode: no negative slack across levels, paths in $report_file"
