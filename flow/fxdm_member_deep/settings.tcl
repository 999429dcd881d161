# Member partition of the deep derivative, settings by stage

# Floorplan. Eight SRAMs of 16.72 x 84 um stand in two rows that divide the
# word by bit slice: the south row holds both banks of slices 0 and 1, the
# north row both banks of slices 2 and 3. Each row is ordered as the release
# member's single row (SRAM mirrored, column A, two SRAMs back to back,
# column B, SRAM), so each column faces bank 0 and bank 1 of one slice. A
# middle strip parts the rows. It takes the horizontal wires between the
# columns that would otherwise all crowd the outer strips, and it holds the
# reader's queue control (below).
#
# M1 to M4 are blocked over the SRAMs and M5 runs north-south, so wires
# change columns only in the strips and run north-south only in the columns.
# The halos carry no cells and widen both: 3 um beside each SRAM pin edge
# and 2.16 um above and below each row. With 1 um and 1.08 um (run
# member-deep-1) about 990 nets had to leave a column's north half across
# 800 tracks after the clock tree, and with wider columns instead the strips
# overflowed between the columns (runs member-deep-2 to -15).
#
# The width is four SRAMs, four 3 um halos and two columns of 7 um
# (4 x 16.72 + 4 x 3.0 + 2 x 7.0 = 92.88 um, 1720 sites). The height follows
# from the start utilization, in an even number of rows:
#   free area   = (cell area with scan flops + tap area) / 0.54
#   core height = (free area + area of the SRAMs and their halos) / core width
# With 2,487 um2 of cells and 86 um2 of taps that is
# (4,765 + 78.88 x 176.64) / 92.88 = 201.3 um, so 746 rows or 201.42 um. The
# 24.8 um left beside the SRAM rows go 28% to the south strip and 36% each to
# the middle and north strips.
set core_width 92.88
set core_margin 1.08
set start_utilization 0.54
set sram_master fakeram_256x128
set macro_halo_x 3.0
set macro_halo_y 2.16
set strip_shares {0.28 0.36 0.36}
set min_strip 4.0
set macro_orientations {R0 MY}

# The queue control's region is the east half of the middle strip, on the
# side of the read control and status pins.
set middle_control_span {0.5 1.0}

# SRAMs by row and position from west to east, each as {bank slice}
set sram_rows {
  south {{0 0} {1 0} {0 1} {1 1}}
  north {{0 2} {1 2} {0 3} {1 3}}
}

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

# Placement. The reader's queue control, the buffer pointers and the packer's
# control stand in the middle strip with the logic of their input cones, so
# that their selects, enables and addresses reach all four slices within
# about 100 um. The registers of the ports stay by their pins, and the
# packer's and reader's data stay with their slices.
set placement_regions {
  middle_control {
    {u_reader.* u_pointers.* u_packer.*}
    {u_reader.g_slot* u_reader.landed_data* u_reader.rd_* u_reader.u_data_gate* u_packer.lower_data*
     u_packer.upper_data* u_packer.frame_start* u_pointers.fill* u_pointers.overflow*}
  }
}
set place_density 0.58
set routing_layers M2-M5
set clock_routing_layers M4-M5
set buffer_master BUFx2_ASAP7_75t_L
set max_slvt_share 0.35

# Clock tree. Each queue slot's clock gate clocks its slot's bit in all four
# slices, so each gets a copy in every quarter of the core that holds some
# of them (clock tree stage).
set clock_gate_copies {u_reader.g_slot*.u_gate.u_icg}

# Spare groups: one beside each overhead lock, one beside the reader's queue
# control and one beside the buffer pointers, and the rest on a grid whose
# points fall in the two logic columns. In release 1.1 the groups stood at
# the mean point of their control logic, where it is densest, and setup
# slack fell from +45.8 to +28.8 ps in the member. Here each group moves
# instead to the emptiest stretch of rows within 15 um of its point, as
# global placement left them. On one global placement neither way changed
# the slack by more than 1 ps (run spares-deep-1).
set spare_focus {
  {u_overhead.u_lock_a.*} 1
  {u_overhead.u_lock_b.*} 1
  {u_reader.head* u_reader.tail* u_reader.count* u_reader.next_stored* u_reader.landed_plan*
   u_reader.landed_drop* u_reader.frame_position* u_reader.present_meta* u_reader.output_meta*} 1
  {u_pointers.*} 1
}
set spare_grid {6 4}
set spare_placement free
set spare_reach 15.0
set spare_keepouts {}
set spare_extra_cells {}

# scan
set scan_enable scan_en
set scan_chains [dict create core_clk [list [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]]
set scan_no_end *stage1*
