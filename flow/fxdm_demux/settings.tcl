# Demux partition settings, by stage

# Floorplan. The pins set the width: 996 client pins on the north edge and
# 881 pins on the south edge take 0.15 um each, alternating between M3 and M5
# (0.3 um on each layer), which fills 150 um (2778 sites). Table A stands at
# the west end and table B at the east end, both with their pin edges towards
# the slices between them. The height follows from the start utilization, in
# an even number of rows:
#   free area   = (cell area with scan flops + tap area) / 0.46
#   core height = (free area + area of the SRAMs and their halos) / core width
# With 3,090 um2 of cells and 29 um2 of taps that is (6,781 + 3,354) / 150.012
# = 67.6 um, so 250 rows or 67.50 um, and the die is 152.17 x 69.66 um.
set core_width 150.012
set core_margin 1.08
set start_utilization 0.46
set sram_master fakeram7_64x256
set macro_halo_x 1.0
set macro_halo_y 1.08
set macro_orientations {R0 MY}
set north_share 0.5
set min_strip 4.0

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layers {M3 M5}

# power grid
set rail_width 0.018
set supply_pin_layer M6
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7
set upper_strap_width 0.288
set upper_strap_spacing 0.096
set upper_strap_pitch 5.4
set upper_strap_offset 2.7

# Placement. A target density just above the cells' share spreads them
# evenly. Denser targets gave long detours in the routed estimate.
set place_density 0.50
set routing_layers M2-M6
set clock_routing_layers M4-M6
set buffer_master BUFx2_ASAP7_75t_L
set max_slvt_share 0.35

# Spare groups: two beside the schedule's calendar copy and entry counter,
# one beside the table access, and the rest on a grid over the slices.
# Twelve groups keep the start utilization within half a point of 46%, where
# thirteen reached 46.501%.
set spare_focus {
  {next_entry* calendar_copy* read_q* second_read* second_half* position_select_q*} 2
  {u_access.*} 1
}
set spare_grid {5 3}
set spare_keepouts {}
set spare_extra_cells {}

# scan
set scan_enable scan_en
set scan_chains [dict create core_clk [list [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]]
set scan_no_end *stage1*
