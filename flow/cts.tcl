# Clock tree stage: tree on the registers, SRAM clocks hung on it, timing repair

source flow/common.tcl
source flow/report.tcl

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $level_dir/3_place.odb
read_sdc_checked $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# Sign-off wants a buffer between each input port and its logic. A port
# that reaches anything but buffers and register data pins gets one here,
# because repair leaves a port alone where no limit is broken. The scan
# inputs get one too, for hold at the first flop of each chain.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![string match BUF* [[$load getMaster] getName]] &&
        !([is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D")} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name port_buffer_$name -net_name ${name}_buffered
    puts "Port buffer: [$bterm getName]"
  }
}

# Clock gates whose registers lie in more than one quarter of the core, where
# the level's settings name them, get a copy in each further quarter, on the
# same clock, enable and test enable, which clocks the registers there. Each
# gate then drives a short local tree, so it is reached about as late as its
# registers and keeps more of the cycle for its enable.
if {[info exists clock_gate_copies]} {
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set copies 0
  foreach gate [matching_insts $clock_gate_copies] {
    set gated [[$gate findITerm GCLK] getNet]
    set quarters [dict create]
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [inst_center [$iterm getInst]] x y
      dict lappend quarters [expr {$x >= $middle_x}][expr {$y >= $middle_y}] $iterm
    }
    lassign [inst_center $gate] gate_x gate_y
    set home [expr {$gate_x >= $middle_x}][expr {$gate_y >= $middle_y}]
    if {![dict exists $quarters $home]} {
      set home [lindex [dict keys $quarters] 0]
    }
    foreach quarter [dict keys $quarters] {
      if {$quarter eq $home} {
        continue
      }
      set sinks [dict get $quarters $quarter]
      set name "[$gate getName]_$quarter"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [mean_point [lmap iterm $sinks {$iterm getInst}]] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  global_connect
  detailed_placement
  puts "Clock gate copies: $copies"
}

# The platform prices clock wires at 51 ohm/um, a mix of the lower layers.
# The tree is routed on the upper ones, so it is priced as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clocks off the tree. Built with the registers, the SRAMs end up on a
# branch of their own that arrives well before the flops that talk to them.
set sram_clock_pins {}
foreach inst [macro_insts $sram_master] {
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# clock tree
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L]

# The tool's hook can add options of its own, such as a bound on skew.
source_hook cts
clock_tree_synthesis {*}$tree_options

# Ungated leaf nets: reached from the port through buffers and an even
# number of inverters, with register clock pins among their loads
set leaves {}
set parent [dict create]
set queue [list [list [$block findNet core_clk] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* - INV* - CKINV* {
        set output [[$inst findITerm Y] getNet]
        lappend queue [list $output [expr {[string match *INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]]
        dict set parent $output $net
      }
      SDFH* - DFF* {incr registers}
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && !$inverted && $driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    lappend leaves $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Each SRAM clock pin gets a buffer of its own near the pin, fed two levels
# above the nearest leaf net. The SRAM is then clocked about one stage ahead
# of the flops around it, which its 50 ps of hold at every input needs more
# than its inputs need setup. On a leaf net its 25 fF pin would cost that
# leaf some 90 ps.
set sram_feed_levels 2
set dbu [$block getDbUnitsPerMicron]
set sram_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach {net driver_x driver_y} $leaves {
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail_check "no leaf of the clock tree for [[$pin getInst] getName]"
  }
  set feed $best
  for {set step 0} {$step < $sram_feed_levels && [dict exists $parent $feed]} {incr step} {
    set feed [dict get $parent $feed]
  }
  set name sram_clock_[string map {. _} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block $sram_clock_master ${name}_buffer]
  set sram_net [odb::dbNet_create $block $name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s from %s, %d levels above a leaf driver %.1f um away" \
    [[$pin getInst] getName] [$feed getName] $step [expr {double($best_distance) / $dbu}]]
}
detailed_placement
global_connect

# Scan chains in the order of the tree. Each chain keeps its flops, but
# those of one leaf net now follow each other, so that a shift path crosses
# branches of the tree only between leaves. Across branches the 5% clock
# derates leave most shift paths short of hold, and each then needs a delay
# cell.
dict for {clock ports} $scan_chains {
  lassign $ports inputs outputs
  foreach input $inputs output $outputs {
    # Walk the chain. Repair may have put buffers on a link, and the port
    # reaches its first flop through its own buffer.
    set out_buffer [[[port_net $block $output] getFirstOutput] getInst]
    set order {}
    set link_buffers {}
    set start ""
    set net [port_net $block $input]
    set reached_end 0
    while {!$reached_end} {
      set next ""
      set search [list $net]
      while {[llength $search] && $next eq "" && !$reached_end} {
        set search [lassign $search current]
        foreach iterm [$current getITerms] {
          if {[$iterm getIoType] ne "INPUT"} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst getId] == [$out_buffer getId]} {
            set reached_end 1
          } elseif {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
            set next $inst
            set found_on $current
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend search [[$inst findITerm Y] getNet]
            lappend link_buffers $inst
          }
        }
      }
      if {$next eq ""} {
        break
      }
      if {$start eq ""} {
        set start $found_on
      }
      lappend order $next
      set net [[$next findITerm QN] getNet]
    }
    if {!$reached_end} {
      fail_check "chain $input to $output is broken after [llength $order] flops"
    }

    set groups [dict create]
    foreach inst $order {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set new_order [concat {*}[dict values $groups]]
    set end [expr {[llength $new_order] - 1}]
    while {$end >= 0 && [string match $scan_no_end [[lindex $new_order $end] getName]]} {
      incr end -1
    }
    set tail [lindex $new_order $end]
    set new_order [concat [lreplace $new_order $end $end] [list $tail]]

    set previous $start
    foreach inst $new_order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous

    # buffers of the old links that now drive nothing
    set removed 1
    while {$removed} {
      set removed 0
      foreach buffer [lsort -unique $link_buffers] {
        if {[catch {$buffer findITerm Y} buffer_output]} {
          continue
        }
        set loads [llength [[$buffer_output getNet] getBTerms]]
        foreach iterm [[$buffer_output getNet] getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            incr loads
          }
        }
        if {!$loads} {
          set dead_net [$buffer_output getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $dead_net
          set link_buffers [lsearch -all -inline -not -exact $link_buffers $buffer]
          set removed 1
        }
      }
    }
    puts "Scan chain: $input $output [llength $new_order] flops in [dict size $groups] leaf groups"
  }
}

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Output delays as sign-off reads them, at whichever corner moves them least
match_output_references [output_references] {SS FF}
write_report $level_dir/reports/cts_tree.txt {
  foreach corner {SS FF} {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner
  }
  report_worst_slack -max
  report_worst_slack -min
}

# repair
repair_design
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the kit's delay cells, which the bar on weak cells
# would leave out. Each gives more delay for its area than a buffer.
set hold_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose -report_file_name $level_dir/reports/cts_legality.txt
estimate_parasitics -placement

# checks
check_macros $macro_orientations
check_supplies {VDD VSS} cts
check_constrained

# reports
define_path_groups
write_report $level_dir/reports/cts_timing.txt {
  foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
  }
  report_checks -path_delay max -corner SS -group_path_count 1 -fields {slew capacitance fanout}
  report_checks -path_delay min -corner FF -group_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
write_report $level_dir/reports/clock_latency.txt {
  puts "stage 4_cts, wires estimated from the placement"
  foreach corner {SS FF} {
    puts [format "mean_latency_ps_%s %.1f" $corner [mean_clock_arrival core_clk $corner]]
  }
  foreach corner {SS FF} {
    report_clock_latency -corner $corner
  }
}
write_report $level_dir/reports/cts_summary.txt {
  puts "level $level"
  foreach corner {SS FF} {
    puts [format "wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts [format "tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
  }
  dict for {kind count} [cell_counts] {
    puts "cells_$kind $count"
  }
  puts [format "cell_utilization %.4f" [start_utilization $macro_halo_x $macro_halo_y]]
  report_design_area
  report_clock_skew -corner SS
  report_clock_skew -corner FF
}

write_db $level_dir/4_cts.odb.partial
file rename -force $level_dir/4_cts.odb.partial $level_dir/4_cts.odb
