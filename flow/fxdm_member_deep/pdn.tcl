# Deep member power grid: rails on M1 and M2, M5 straps that are also the supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# The SRAMs' M4 rails meet the straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]
