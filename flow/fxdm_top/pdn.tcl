# Top power grid: rails, M7 straps as supply pins, and the partitions' grids

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
  -offset $strap_m7_offset
add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 pass V6, whose cuts need 45 nm of spacing.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch

# Partitions. Over each member, M6 straps join its M5 supply pins to the M7
# straps, and the demux's M6 pins meet the M7 straps directly. M6 carries no
# strap outside the members, because a horizontal strap would lie along a
# rail and cut it off from the via stacks to M7.
define_pdn_grid -macro -name member_grid -cells {^fxdm_member$} -grid_over_boundary
add_pdn_stripe -grid member_grid -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
  -offset $strap_m6_offset
add_pdn_connect -grid member_grid -layers {M5 M6}
add_pdn_connect -grid member_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

define_pdn_grid -macro -name demux_grid -cells {^fxdm_demux$} -grid_over_boundary
add_pdn_connect -grid demux_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

