Timing budgets
==============

CATTAIL-FXDM runs its datapath on ``core_clk`` at 960 ps and its register port
on ``ahb_clk`` at 2.5 ns. Each of the three levels is signed off on its own,
so a path that crosses a partition boundary is timed in two or three pieces.
Here we split the cycle of each such path between the partition, the top's
wiring and the outside world, which gives the partitions' port delays. The
top's own port budgets are the specification's limits.

Common settings
---------------

Every level uses the same margins, in both modes:

=====================  =============================================
Item                   Value
=====================  =============================================
Setup uncertainty      29 ps, so a one-cycle path has 931 ps
Hold uncertainty       8 ps
Derate                 5% early and late on cells and nets
SRAM derate            10% on ``fakeram_256x128`` and ``fakeram7_64x256``
Input driver           ``BUFx4_ASAP7_75t_L``, clock ports included
Output load            4 fF, about 20 um of M6 and a repeater input
=====================  =============================================

The SRAMs get the larger derate because their Liberty is a typical view only.
Port delays count from the mean clock arrival at the level's own registers.
The SDC takes that reference from the sign-off command's own procedure
(``at_mean_arrival``) once the clocks, case analysis, loads and derates are
set. Before the clock tree the delays count from the ideal edge, and after it
from the register nearest the mean.

Paths across levels
-------------------

Each row is one cycle, 931 ps after uncertainty. A port delay is the sum of
the shares on the far side of that port.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Path
     - Launch side (ps)
     - Top wiring (ps)
     - Capture side (ps)
     - Port delay (ps)
   * - ``rxN_*`` pins to the member input register
     - 430 outside
     - 40
     - 461 member
     - ``rx_*`` input 470
   * - member ``rd_data`` register to the demux input register
     - 250 member
     - 431
     - 250 demux
     - ``rd_*`` output 681, ``member_data`` input 681
   * - member ``rd_ready``, both frame flags and status to top registers
     - 250 member
     - 681 including the AND, the flag select and the register
     -
     - output 681
   * - ``grp_advance``, ``grp_frame``, ``rd_start``, ``cal_next`` and the
       partition resets to the partitions
     - 331 top register and wiring
     -
     - 600 buffer tree and logic
     - input 331
   * - top register file to the demux ``sched_*`` registers
     - 681 top
     -
     - 250 demux
     - input 681
   * - demux ``cal_active`` and ``sched_*`` answers to the top
     - 250 demux
     - 681 top
     -
     - output 681
   * - demux client register to ``client_*`` pins
     - 250 demux
     - 56
     - 625 outside
     - output 681
   * - top alarm registers to ``mux_*`` pins
     - 546 top
     -
     - 385 outside
     -

Member inputs
  The FEC block delivers ``rxN_data`` 430 ps after the edge. The member sits
  about 2 um above the south edge with its pins right above the top's, so the
  top adds only its input buffer and a few microns of wire. We allow 40 ps for
  that (a ``BUFx4`` into 4 fF takes about 35 ps at SS), which leaves 461 ps
  for the member's own buffer and wire to the input register.

Reader to demux
  The ``rd_data`` bus crosses about 250 um of the top from the member's north
  edge to the demux's south edge. With repeaters every 60 to 100 um on M6 and
  M7, we estimate 140 to 200 ps at SS from the platform's wire resistance and
  capacitance and the buffers' Liberty delays. The members are also clocked later than
  the demux, by up to their own insertion delay, because the demux clock pin
  is reached early (see the client bus below). The top's 431 ps covers both.
  Inside each partition 250 ps is ample for a register beside its pins: a
  flop's clock-to-output is about 76 ps and a port buffer about 40 ps.

Group advance
  ``grp_advance`` and ``grp_frame`` leave the top's registers above members 1
  and 2 and fan out over about 180 um to the four readers and the demux, which
  use them in the same cycle through a buffer tree of their own (the
  ``rd_data`` load enable, the schedule counter and the SRAM select). The
  partitions therefore get the larger share, 600 ps. ``rd_start``,
  ``cal_next`` and each partition's ``core_rst_n`` come from single top
  registers as well and take the same budget.

Registered status and table access
  Member status (``oh_lock``, ``mf_lock``, ``crc_error``, ``oh_c``,
  ``oh_cr``, ``oh_ca``, ``frame_start``, ``fill``, ``overflow``), the
  table access ``sched_*`` and ``cal_active`` are registered on both sides.
  The partition keeps its 250 ps and the top gets the rest of the cycle for
  the longer wires to its controllers and register file.

Client bus
  The top's output budget is 625 ps, so the client pins must switch within
  960 - 625 - 29 = 306 ps of the top's mean clock arrival. The demux output
  registers sit at its north edge, right under the top's client pins. We give
  the top 56 ps for its output buffer and wire and the demux 250 ps, hence
  the demux output delay of 681 ps. This holds only if the demux registers
  are clocked at the top's mean arrival, so the top's tree must reach the demux
  clock pin early by about the demux's own insertion delay.

Mux side
  ``mux_ca`` and ``mux_alarm`` have 546 ps inside the top from registers
  placed beside the west-edge pins. No partition takes part.

Only flat timing of the placed top checks the sums. Each level's sign-off
checks its own share against its port delays.

Register port
-------------

The AHB-Lite inputs and outputs have 1,250 ps outside the top on ``ahb_clk``.
Every path between ``ahb_clk`` and ``core_clk`` goes through the request and
acknowledge handshake, whose synchronizers and qualified payload registers are
listed in the top's SDC. Each such path is bounded to 960 ps, one core period,
with ``set_max_delay -ignore_clock_latency``, and its hold check is dropped,
because the two clocks have no phase relation. The bound keeps the payload
settled before the synchronized request or acknowledge uses it, which takes at
least two cycles of the receiving clock. ``core_rst_n`` and ``ahb_resetn``
have no input delay. Each is bounded to 960 ps from its pin to its reset
synchronizer in the same way.

Scan
----

In ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1.
``scan_in`` and ``scan_out`` have 4,000 ps outside on every level, and so do
the functional ports, whose paths still exist while the chains shift. On the
top, chain 7 runs on ``ahb_clk`` and its two pins count from that clock.

In ``func`` sign-off holds ``scan_en`` at 0. The partitions' layout leaves it
free, so that hold repair also sees the shift paths. The top holds it at 0 in
layout as well, because it reaches registers of both clocks and would
otherwise be timed as a crossing. The scan pins are timed like the partition
resets (331 ps outside) because they carry no functional data.
