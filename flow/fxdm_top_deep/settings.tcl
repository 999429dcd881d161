# Top-level settings of the deep derivative, by stage

# Floorplan. The outline follows from the partitions, as in the release
# top. The member row sets the width:
#
#   W = 4 * member width + 3 * channel + 2 * (end strip + edge)
#
# where the 10 um channels are rounded up until every member origin lands on
# the 0.432 um grid. The height is W / 2.4 in whole rows, unless the stack is
# taller:
#
#   H = edge + south strip + member height + gap + demux height
#       + north strip + edge
#
# with the demux 10 um (rounded up to whole rows) above the members. The
# south strip holds each member's rx buffers in four rows and the north
# strip the client buffers in six, as in the release top.
#
# Members of 95.040 x 203.580 um and a demux of 152.172 x 73.980 um give a
# stack of 0.27 + 2.16 + 203.58 + 10.26 + 73.98 + 2.70 + 0.27 = 293.22 um,
# far taller than the member row (411.26 + 2 * 0.27) / 2.4 = 171.58 um, so
# the die is 703.728 x 293.22 um. The channels are 10.368 um, and the strips
# at the west and east ends of the member row about 146 um each.
set die_aspect 2.4
set die_edge 0.27
set port_rows_south 4
set port_rows_north 6
set member_channel 10.0
set demux_gap 10.0
set channel_limit 12.0
set placement_grid 0.432
set macro_orientations {R0}

# Rows stop this far from a partition, and no top cell enters the margin.
set macro_halo_x 1.08
set macro_halo_y 1.08

# The top has no utilization target: its free regions are whatever the
# partitions leave. The floorplan only bounds the share that its own cells
# take of them.
set max_utilization 0.30

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# The top crosses members on M6 and M7 and the demux on M7 only.
set routing_layers M2-M7
set clock_routing_layers M4-M7
set member_blocked_layers {M1 M2 M3 M4 M5}
set demux_blocked_layers {M1 M2 M3 M4 M5 M6}

# Pins. North and south pins take the layer of the partition pin they face.
set vertical_pin_layer M5
set west_pin_layer M4
set west_pin_pitch 0.384
set west_pin_top_margin 6.0
set clock_pin_layer M5

# Power grid
#
# The grid is the release top's: rails on M1 and M2, M7 straps in VDD and VSS
# pairs as the supply pins, one pair centred on the demux's M6 pins, and M6
# straps over each member that join its M5 supply pins to M7. The drop in
# the top is set where each member pin takes its current, at the middle of
# the pin in the sign-off analysis: the stretch of pin to the nearest M6
# strap and the V5 vias there. A band of M6 pairs at a 0.72 um pitch crosses
# that middle and shares each pin's current among its vias.
#
# The deep member draws about 59 mW, 84 mA at 0.7 V, through 17 VDD and 18
# VSS pins of 201 um on M5, about 5 mA a pin against 3 mA in the release.
# With the release's band of three pairs the drop would rise in proportion,
# from the release's 0.85% to about 1.4% of the top's 2% share at 263 mW of
# partitions. A fourth pair shares each pin's current among four vias, about
# 1% by the same count.
set rail_width 0.018
set strap_pitch 10.8
set strap_pair_spacing 0.072
set strap_m6_width 0.288
set strap_m7_width 0.544
set member_band_pairs 4

# Drop estimate of the routed top at the typical supply, with each partition
# drawing the plan's figure
set partition_power_mw {member 59.0 demux 27.0}
set ir_supply 0.7
set ir_share_pct 2.0

# A cut pitch that keeps the V6 cuts of M6 to M7 vias 45 nm apart
set m6_m7_cut_pitch 0.078

# Placement. The buses from the members to the demux run up to 300 um, so
# they get repeaters in the channels and free regions at this spacing.
set place_density 0.50
set repeater_wire_length 170

# The mux status registers stand beside their west pins, because their
# budget inside the top is short (design review R8). The rest of the top's
# logic is left to timing-driven placement.
set mux_register_cells {u_calendar.mux_ca* u_alarm_counters.mux_alarm*}
set mux_register_offset 1.0

# Placement regions, each with the registers that it holds. A region also
# takes the logic of its registers' input cones, and is lifted once the
# stage's placement is legal. Its box is given in um from a corner of the
# placed design, so that it follows this outline: the AHB side from the
# die's north-west corner, beside the west pins, and the register core from
# the demux's south-west corner, west of the demux and above the member row,
# as the release top stands them (design review R24).
set ahb_side_offsets {4.0 -49.26 28.0 -4.26}
set ahb_side_cells {u_ahb_slave.*}
set register_core_offsets {-39.0 2.7 -1.3 32.7}
set register_core_cells {u_register_file.* u_calendar.* u_alarm_counters.* u_capture.*}

# In the release top a metal change of the register core found its input
# nets held on M6 and M7 by the base's wires. No signal wire of the top
# enters M6 or M7 over the region, so that the nets there stay on M2 to M5.
set register_core_blocked_layers {M6 M7}

# Spare groups. Half of them stand by the logic that a metal change is most
# likely to touch: the register read data, the calendar, the alarm counters,
# the capture registers, the AHB side and the mux status registers by the
# west pins. The rest go on a grid, whose points in the end strips west and
# east of the member row and beside the demux remain. Each group then moves
# to the emptiest stretch of rows within reach of its point, as global
# placement left them, and not into the densest part of the logic it serves.
# The groups keep out of the port buffers' rows along the south and north
# edges and their columns on the west and east edges, whose depths from the
# die edge are given here.
set spare_focus {
  {u_register_file.response_rdata* u_register_file.done_rdata*} 2
  {u_calendar.lock_q* u_calendar.reference* u_calendar.previous_c*} 2
  {u_alarm_counters.count*} 1
  {u_capture.*} 1
  {u_calendar.mux_ca* u_alarm_counters.mux_alarm*} 3
  {u_ahb_slave.*} 1
}
set spare_grid {6 4}
set spare_placement free
set spare_reach 15.0
set spare_edge_depths {south 1.35 north 1.89 west 0.81 east 0.81}

# The revision number's tie cells stand beside the spare group nearest the
# read data registers, so that a metal change of CONFIG[31:24] finds both
# levels within a few um of the read mux.
set revision_cells {u_register_file.u_revision.*}
set revision_anchor {u_register_file.response_rdata*}
set spare_extra_cells $revision_cells

# Scan. Chains 0 to 3 run through the four chains of member 0 to 3 in
# series, chain 4 through those of the demux, chains 5 and 6 through the
# top's own core_clk flops and chain 7 through its ahb_clk flops.
set scan_enable scan_en
set buffer_master BUFx2_ASAP7_75t_L
set scan_chains [dict create \
  core_clk [list {scan_in[5] scan_in[6]} {scan_out[5] scan_out[6]}] \
  ahb_clk [list {scan_in[7]} {scan_out[7]}]]
set partition_chains [dict create \
  member0 {scan_in[0] scan_out[0]} \
  member1 {scan_in[1] scan_out[1]} \
  member2 {scan_in[2] scan_out[2]} \
  member3 {scan_in[3] scan_out[3]} \
  demux {scan_in[4] scan_out[4]}]
set partition_chain_count 4
set partition_scan_buffer BUFx4_ASAP7_75t_L
set scan_no_end *stage1*

# Port buffers. A BUFx4 takes about 35 ps at SS into the 4 fF of a port,
# inside the 40 ps of top wiring on the rx inputs and the 56 ps on the
# client outputs.
set port_buffer_master BUFx4_ASAP7_75t_L

# Slew margin of the placement's electrical repair, in percent
set repair_slew_margin 20

# Checks: scan outputs are timed in shift mode only, and the first stages of
# the reset synchronizers only by the maximum delay from their reset port.
# The register port inputs that nothing reads show as unconstrained
# endpoints once the tree stands.
set unconstrained_allowed {scan_out* u_reset.*stage1*/D ahb_hburst* ahb_hprot* ahb_htrans\\[0\\]}

# Clock tree
#
# core_clk enters on the south edge at the centre, in the channel between
# members 1 and 2, and climbs it to the channel under the demux, where most
# of the top's registers sit. The tree builder sees the top's own registers
# alone. Each partition clock pin then gets a branch of its own from the
# clock pin, which taps a trunk of delay stages there, so that it arrives
# ahead of the top's mean by the lead given here. Every partition leads by
# its own insertion delay, so that its registers switch when the top's do.
# For the demux this keeps its client output registers on time (design
# review R8). The members lead too, because a late member takes its
# insertion delay off the hold slack of its rx inputs, whose minimum delay
# of 0 counts from the top's mean arrival and which reach the member with no
# cell of the top between (about -270 ps at SS in the first trial). Where a
# pin cannot lead by enough, the top's tree gets delay stages at its root.
# The deep member's insertion is 352 ps at SS, and the tree builder's tree
# puts the top's registers at about 255 ps, so the tree takes seven root
# stages and its registers arrive at about 420 ps (design review R23).
set cts_clock core_clk
set cts_leads {demux insertion member insertion}
set cts_buffer_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_branch_buffer BUFx12f_ASAP7_75t_L
set cts_branch_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_branch_reach 80
set cts_max_stages 16
# Pins land in steps of a trunk stage, about 25 ps at SS. A demux pin up to
# 25 ps early only takes setup slack from the member to demux buses, which
# have several hundred ps to spare, and gives it to the client outputs, whose
# hold the demux covers with 15 ps of its own.
set cts_arrival_tolerance 25

# Insertion delay of a partition at SS until it reports its own; the views
# of a placed partition carry an ideal clock.
set cts_insertion 250

# Repair. The scan enable tree is checked once the repairs are done.
set setup_margin 10
set hold_margin 10

# Hold repair leaves the client outputs alone, in the tree stage and after
# the global route. Each leaves the demux from its own output register,
# whose hold at FF the demux covers, and it has only 35% of the period. In
# run deep-top-2 the repairs, on estimated wires, put up to three delay cells
# on such outputs, about 120 ps at SS, and left client_data[396] 1.5 ps
# short in the flow and 28 ps short in the flat check, while the same
# outputs had 70 ps of hold at FF once extracted. Holding the net between
# the demux pin and the port buffer does not stop them, because the repair
# buffers at the pin. Sign-off and the flat check time their hold as usual.
set hold_repair_skipped_ports {client_*}
set enable_max_fanout 64
