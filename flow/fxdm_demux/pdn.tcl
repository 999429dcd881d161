# Demux power grid: rails on M1 and M2, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset $upper_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' M4 rails meet the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
