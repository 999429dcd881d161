# Timing, area and congestion reports of a placed level

# Path groups by kind, to see where the worst paths start and end
proc define_path_groups {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set macros [get_cells -quiet -filter "is_memory || is_macro" *]
  group_path -name input -from $inputs
  group_path -name output -to $outputs
  if {[llength $macros]} {
    group_path -name macro_out -from $macros
    group_path -name macro_in -to $macros
  }
  set flops [get_cells -quiet -filter "ref_name =~ SDFH* || ref_name =~ DFF*" *]
  if {[llength $flops]} {
    group_path -name reg2reg -from $flops -to $flops
  }
}

# Share of each threshold flavor among the standard cells (taps left out)
proc vt_shares {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
      dict incr counts $vt
      incr total
    }
  }
  set shares {}
  dict for {vt count} $counts {
    lappend shares $vt [expr {$total ? double($count) / $total : 0.0}]
  }
  return $shares
}

proc cell_counts {} {
  set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
      TAPCELL* {dict incr counts taps; continue}
      DFF* - SDF* {dict incr counts flops}
      ICG* {dict incr counts clock_gates}
      BUF* - HB* {dict incr counts buffers}
      INV* - CKINV* {dict incr counts inverters}
    }
    if {[[$inst getMaster] isBlock]} {
      dict incr counts macros
    }
    dict incr counts total
  }
  return $counts
}
