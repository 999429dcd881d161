# Member partition settings, by stage

# Floorplan. The SRAM row sets the width: four SRAMs of 16.72 um, two logic
# columns in front of their pin edges and a 1 um halo on each side that faces
# logic (4 x 16.72 + 2 x 14.564 + 4 x 1.0 = 100.008 um, 1852 sites). The
# height follows from the start utilization, in an even number of rows:
#   free area   = (cell area with scan flops + tap area) / 0.54
#   core height = (free area + area of the SRAMs and their halos) / core width
# With 2,444 um2 of cells and 46 um2 of taps that is (4,611 + 6,107) / 100.008
# = 107.2 um, so 396 rows or 106.92 um, and the die is 102.17 x 109.08 um. What
# is left above and below the SRAMs is shared equally between the strips.
set core_width 100.008
set core_margin 1.08
set start_utilization 0.54
set sram_master fakeram_256x128
set macro_halo_x 1.0
set macro_halo_y 1.08
set north_share 0.5
set min_strip 4.0
set macro_orientations {R0 MY}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layers {M3 M5}

# power grid
set rail_width 0.018
set strap_layer M5
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7

# Placement. A target density just above the cells' share spreads them
# evenly. Denser targets gave long detours in the routed estimate.
set place_density 0.58
set routing_layers M2-M5
set clock_routing_layers M4-M5
set buffer_master BUFx2_ASAP7_75t_L
set max_slvt_share 0.35

# Spare groups: one beside each overhead lock and one beside the reader's
# queue control, and the rest on a grid whose points fall in the two logic
# columns between the SRAMs. The SRAM band takes the grid's other points.
set spare_focus {
  {u_overhead.u_lock_a.*} 1
  {u_overhead.u_lock_b.*} 1
  {u_reader.head* u_reader.tail* u_reader.count* u_reader.next_stored* u_reader.landed_plan*
   u_reader.landed_drop* u_reader.frame_position* u_reader.present_meta* u_reader.output_meta*} 1
}
set spare_grid {6 4}
set spare_keepouts {}
set spare_extra_cells {}

# scan
set scan_enable scan_en
set scan_chains [dict create core_clk [list [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]]
set scan_no_end *stage1*
