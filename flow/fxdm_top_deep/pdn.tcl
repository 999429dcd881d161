# Top power grid: rails, M7 straps as supply pins, and the partitions' grids

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# Middle of a partition's supply pins on one axis, from its origin
proc supply_pin_middle {master axis} {
  set middles {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$axis eq "x"} {
          lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } else {
          lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
      }
    }
  }
  if {![llength $middles]} {
    fail_check "[$master getName] has no supply pins"
  }
  to_microns [expr {([tcl::mathfunc::min {*}$middles] + [tcl::mathfunc::max {*}$middles]) / 2.0}]
}

set block [ord::get_db_block]
set roles [partition_roles]
set demux [dict get $roles demux]
set member_master [[dict get $roles member0] getMaster]
set strap_pair_m7 [expr {$strap_m7_width + $strap_pair_spacing}]
set strap_pair_m6 [expr {$strap_m6_width + $strap_pair_spacing}]

# Offsets count to the centre of the first strap of a pattern.
set demux_middle [expr {[to_microns [[$demux getBBox] xMin]] + [supply_pin_middle [$demux getMaster] x]}]
set core_x [to_microns [[$block getCoreArea] xMin]]
set m7_offset [format %.3f [expr {fmod($demux_middle - $strap_pair_m7 / 2 - $core_x, $strap_pitch)}]]

set member_middle [supply_pin_middle $member_master y]
set band_pitch [expr {2 * $strap_pair_m6}]
set band_width [expr {($member_band_pairs - 1) * $band_pitch + $strap_pair_m6}]
set band_offset [format %.3f [expr {$member_middle - $band_width / 2}]]
set m6_offset [format %.3f [expr {fmod($member_middle - $strap_pitch / 2 - $strap_pair_m6 / 2, $strap_pitch)}]]
puts [format "Power grid: M7 pairs from %.3f um, member band from %.3f um and M6 pairs from %.3f um" \
  $m7_offset $band_offset $m6_offset]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing $strap_pair_spacing -pitch $strap_pitch \
  -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 pass V6, whose cuts need 45 nm of spacing.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch

# Partitions. Over each member, M6 straps join its M5 supply pins to the M7
# straps, and the demux's M6 pins meet the M7 straps directly. M6 carries no
# strap outside the members, because a horizontal strap would lie along a
# rail and cut it off from the via stacks to M7.
define_pdn_grid -macro -name member_grid -cells {^fxdm_member_deep$} -grid_over_boundary
add_pdn_stripe -grid member_grid -layer M6 -width $strap_m6_width -spacing $strap_pair_spacing \
  -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid member_grid -layer M6 -width $strap_m6_width -spacing $strap_pair_spacing \
  -pitch $band_pitch -offset $band_offset -number_of_straps $member_band_pairs
add_pdn_connect -grid member_grid -layers {M5 M6}
add_pdn_connect -grid member_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -macro -name demux_grid -cells {^fxdm_demux$} -grid_over_boundary
add_pdn_connect -grid demux_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
