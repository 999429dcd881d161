# Top-level settings, by stage

# Floorplan. The outline follows from the partitions. The member row sets
# the width:
#
#   W = 4 * member width + 3 * channel + 2 * (end strip + edge)
#
# where the 10 um channels are rounded up until every member origin lands on
# the 0.432 um grid (a whole number of sites and of M3 to M5 tracks, so that
# partition pins stay on the top's tracks). The height is W / 2.4 in whole
# rows, unless the stack is taller:
#
#   H = edge + south strip + member height + gap + demux height
#       + north strip + edge
#
# with the demux 10 um (rounded up to whole rows) above the members. Every
# rx and client port meets a buffer of its own in the rows of the strip
# between its partition and the die edge, so a strip is its rows of port
# buffers and the partition halo. The south strip holds 199 BUFx4 under each
# member (75 um of cells in a 102 um member width) in four rows, because the
# tap insertion drops a strip of three rows or fewer between a partition and
# the core edge. The north strip holds the 996 client buffers (376 um of
# cells over the 152 um demux) in six rows, two fifths full, so that each
# buffer stays within a few um of its pins. The core starts one row inside
# the die, which keeps the outer rails and the end caps off the die
# boundary.
#
# Members of 102.168 x 109.620 um and a demux of 152.172 x 73.980 um give a
# stack of 0.27 + 2.16 + 109.62 + 10.26 + 73.98 + 2.70 + 0.27 = 199.26 um,
# taller than the member row (439.13 + 2 * 0.27) / 2.4 = 183.19 um, so the
# die is 478.224 x 199.26 um. The members sit 2.43 um above the south edge
# with 10.152 um channels, and the strips at the west and east ends of the
# row are 19.17 and 19.39 um.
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
# Each member draws 38.5 mW, 55 mA at 0.7 V, through 18 VDD and 19 VSS pins
# on M5, about 3 mA a pin. The pins are only 0.12 um wide (3.9 ohm/um), and
# the sign-off analysis draws each pin's whole current at its middle, so the
# top's drop is set by the stretch of pin between that point and the nearest
# V5 via, and by the V5 vias themselves (two bar cuts, 5.9 ohm). At a 10.8 um
# pitch the nearest M6 strap lay 2 to 3 um from the middle, which alone gave
# 25 mV. A band of three VDD and VSS pairs of M6 at a 0.72 um pitch
# crosses the middle of the pins, with a strap of each net 0.18 um from it,
# and shares each pin's current among three vias. Along the rest of the pins
# a pair every 10.8 um feeds the member as its own grid expects, with about
# 2 mV along the pin between two pairs. The demux takes 38.7 mA through 12
# M6 pins a net, which meet the M7 straps directly, and its current enters
# at the middle of those pins, so one M7 pair is centred on the demux. The
# straps come in adjacent VDD and VSS pairs at the wide-metal spacing, so
# that a pair can straddle a point. With the partitions of run signoff-4,
# sign-off read 0.86% (VDD) and 0.83% (VSS) of drop at 185 mW against the
# top's 2% share, where the earlier grid read 4.90% and 3.97%.
set rail_width 0.018
set strap_pitch 10.8
set strap_pair_spacing 0.072
set strap_m6_width 0.288
set strap_m7_width 0.544
set member_band_pairs 3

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

# Placement regions, each a box in um and the registers that it holds. A
# region also takes the logic of its registers' input cones, and is lifted
# once the stage's placement is legal.
#
# Left to itself, placement packed the register port, the calendar, the
# alarm counters and the capture registers at the target density into the
# mouth of the channel under the demux, between x = 135 and 165 um, which the
# 198 wires of the member 0 bus and the demux's schedule port pass as well
# (run top-6). The ECO revision changes this logic, and its new cells found
# neither free sites nor free tracks there. So the AHB side of the register
# port stands beside its west pins, and only the crossing's payload and
# handshake wires run to the core side. That side stands with the calendar,
# the counters and the capture registers west of the demux's south-west
# corner, above the channel, in a region whose 1,131 um2 their 343 um2 fill
# to 30% (run room-4).
set register_core_box {124.0 125.0 161.7 155.0}
set placement_regions [dict create \
  ahb_side {{4.0 150.0 28.0 195.0} {u_ahb_slave.*}} \
  register_core [list $register_core_box {u_register_file.* u_calendar.* u_alarm_counters.* u_capture.*}]]

# The ECO stage holds every wire of the base on M6 and M7 where it is, so a
# changed register whose input net has a wire there stops it. In run room-3
# four of the eight read data registers that the ECO revision changes had
# such nets, about 25 um long, inside the region. No signal wire of the top
# enters M6 or M7 over the region, so that the nets there stay on M2 to M5.
set register_core_blocked_layers {M6 M7}

# Spare groups. Half of them stand by the logic that a metal change is most
# likely to touch: the register read data, the calendar, the alarm counters,
# the capture registers, the AHB side and the mux status registers by the
# west pins. The rest go on a grid, whose points in the free regions north
# of the members and beside the demux remain. They keep out of the rows and
# the column that the port buffers take.
set spare_focus {
  {u_register_file.response_rdata* u_register_file.done_rdata*} 2
  {u_calendar.lock_q* u_calendar.reference* u_calendar.previous_c*} 2
  {u_alarm_counters.count*} 1
  {u_capture.*} 1
  {u_calendar.mux_ca* u_alarm_counters.mux_alarm*} 3
  {u_ahb_slave.*} 1
}
set spare_grid {6 4}
set spare_keepouts {
  {0.0 0.0 478.224 1.35}
  {0.0 197.37 478.224 199.26}
  {0.0 0.0 0.81 199.26}
  {477.414 0.0 478.224 199.26}
}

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
set enable_max_fanout 64
