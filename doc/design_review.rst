Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case worked
through the plan, and the plan was changed before the RTL was written. The last
column names the testbench run (``+test=NAME``) or the flow run that covers the
finding, and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Zero skew, aligned. Member 0 drops ``rx_valid`` for 2 cycles while its
       reader keeps reading the backlog, so it trails its writer by 2 cycles
       less for good. The next C of instance 0A then reaches ``cal_next`` after
       the demux has taken the calendar, and a whole OH frame uses the old table.
     - serious
     - The reader raises ``rd_ready`` only while the word it needs is followed
       by two written words, so the lag is held in words and a gap stalls the
       group. ``RD_LAG`` is 4 cycles with 2 spare cycles on the calendar path.
     - ``+test=workload``: gaps of 1, 2 and 6 cycles on member 0, the latest
       member, in the OH period before the first armed switch, checked block by
       block; the demux assertion that ``cal_next`` is stable for 2 cycles when an
       advance with ``frame`` takes it.
   * - R2
     - Both schedule SRAMs start random. Alignment started by itself once the
       instances locked, so the client bus came from random entries, and the
       first calendar could never be written because one table was always in use.
     - serious
     - A datapath enable that resets to 0. While it is 0 alignment is held off,
       ``client_valid`` is 0 and both tables accept accesses.
     - ``+test=workload`` (bring-up on calendar A) and ``+test=errors``
       (bring-up on calendar B, and locked streams with ENABLE set and no table
       written, held off by the skew alarm, with nothing on the client bus).
       The four-state reset check (:doc:`checks`) runs the top from reset with
       locked streams, no table written and ENABLE at 0 for a whole OH frame past
       the point where alignment would start: every control output is known and
       ``client_valid`` stays 0.
   * - R3
     - Member 0 leads by 300 to 400 cycles. ``cal_next`` changed about 400
       cycles before the demux stopped reading table A, and software rewrote A
       inside that window, so entries in use changed or a write met a schedule
       read at the single port.
     - serious
     - The demux reports ``cal_active``. A table is refused while it is
       ``cal_active``, both are refused from arming until the demux reports the
       new one, and the demux refuses an access to the SRAM that it reads in the
       same cycle.
     - ``+test=workload``: member 0 leading by 400 cycles, the old table
       rewritten as soon as CAL_CTRL shows the switch, and an access to the new
       table at offsets -2 and 0 from the boundary, refused with no client block
       different; the assertion in ``fxdm_sram_64x256``. ``+test=regs``: a
       standalone demux beside the top, driven at its own ports, meets a table
       read and a table write of either table at every offset from -8 to +8 of
       408 schedule boundaries, and every output is checked in every cycle
       against the bench's own model of the demux. The top-level sweep
       (``+test=workload +switches=19``, 95 s) still runs outside sign-off's
       bench.
   * - R4
     - A write waits with ``ahb_hreadyout`` low when ``core_rst_n`` falls. The
       core side forgets it and a reset of the AHB side answered OKAY; a reset of
       1 or 2 cycles could also slip past the synchronizer and hang the bus.
     - serious
     - Only ``ahb_resetn`` resets the AHB side, which keeps a synchronized
       core-ready level and ends transfers with a two-cycle ERROR while it is
       low. The core's internal reset lasts at least 8 core cycles.
     - ``+test=regs``: ``core_rst_n`` at 16 offsets across a pending write and
       a pending read, pulses of 3 and 50 edges, under the AHB-Lite protocol
       monitor; ``+test=workload``: a core reset with the streams running and an
       access in the first cycle after it ends.
   * - R5
     - The demux counted 109,125 cycles per OH frame, but a frame is 109,120
       advances, so the boundary of the third frame came 15 cycles late and 180
       blocks used the old table.
     - serious
     - Each reader flags the first data of an OH frame (``rd_frame``), the top
       registers it as ``grp_frame``, and the demux restarts its schedule counter
       and takes ``cal_next`` on it.
     - ``+test=workload``: switches in the first and the third OH frame after
       alignment, checking the last block before and the first after each
       boundary.
   * - R6
     - At 511 cycles of skew the earliest reader trails its writer by more than
       the 512 cycles stored, so the buffer overflows and alignment restarts
       for ever.
     - moderate
     - ``DESKEW_DEPTH`` is 504 cycles (483.8 ns), derived in the specification.
       Skew beyond it raises the skew alarm without an overflow loop.
     - ``+test=errors``: 505 cycles (skew alarm, nothing on the client bus, no
       overflow), then 504 cycles (aligned, high-water mark 253 words).
   * - R7
     - One bit error on C of instance 0A moved the demux to the other table,
       possibly half rewritten, for a whole frame.
     - moderate
     - A change of C takes effect only when it matches the armed calendar after
       ``mux_ca`` has acknowledged it. Any other change holds the calendar and
       counts an alarm. CR and CA are used only from frames whose CRC passed.
     - ``+test=errors``: C of instance 0A flipped in one frame with nothing
       armed, routing unchanged, the alarm counted and one CRC error counted.
   * - R8
     - The client and mux budgets left out the 29 ps uncertainty and the launch
       clock. With balanced partition clock pins the demux output registers were
       clocked as late as the farthest member leaf.
     - serious
     - ``client_*`` has 306 ps inside and ``mux_*`` 546 ps. The top's tree
       reaches the demux clock pin early by about the demux insertion delay, and
       the ``mux_*`` registers sit beside the west pins. Clock gates use the LVT
       ICG.
     - The top's constraints (``constraints/fxdm_top_func.sdc``); the top's
       clock tree, which reaches the demux pin ahead of the top's mean by the
       demux insertion delay (run ``top-3``); the flat timing check on the routed
       hierarchy at SS and FF, which reports the client and mux paths and the
       demux output registers' arrival against the top's mean; and the clocks
       and port budget checks of the top's sign-off (``signoff-3``).

Second review
-------------

A second reading of the plan against the requirements found four more cases.
Each was checked on the design as it then stood with the directed test named
in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - A member delivers A(s), B(s) and A(s+1) in one group and B(s+1), A(s+2)
       and B(s+2) in the next. A client on slot *s* + 1 of instance 1 (member
       0, B) and of instance 2 (member 1, A) has its first block in the later
       group and its second in the earlier one. A crossbar that chooses among
       one group's twelve blocks puts them on the bus swapped, whatever the
       table holds, and the rate adapter keeps that order.
     - serious
     - The calendar order is stated slot by slot across the eight instances.
       The demux keeps each even group until the odd group of its pair arrives
       and delivers the pair as two halves of twelve consecutive calendar
       positions, and a schedule entry names calendar positions. Some blocks
       wait up to two cycles more, which the fix of R10 pays back.
     - ``+test=workload``: a client on slot 1 of instances 1 and 2, whose
       blocks come out in that order, and the bench's order check, which needs
       no model, on every client of both tables. On the demux before the fix the
       order check fails (a client's position 15 after its position 21).
   * - R10
     - A reader registers its frame flag before it sees whether its current
       offer is taken. Member 0 offers a frame's last group while member 1 is
       not ready; a flag that assumed the offer taken marks the next group as
       the frame's first, and the demux restarts its schedule one group early.
     - serious
     - The first RTL avoided the case by offering a frame's first group, and
       the group before it, only after a cycle without an offer, which cost a
       cycle of latency through the OH period after each frame start. Each
       reader now registers two flags (``rd_frame`` and ``rd_frame_taken``) and
       the top picks one by its own advance, so groups pass a frame boundary
       back to back.
     - ``+test=workload`` and ``+test=errors``: at every frame boundary the
       first output carries calendar position 0 and ``FRAME_COUNT`` stays 0,
       with a member ready on a frame's last group while another is not; the
       reader's assertion ``a_frame_flag`` at every advance. A top that takes
       ``rd_frame`` alone fails the first check.
   * - R11
     - The core alone is reset while the far end sends C = 1. The calendar
       state returns to A, and if only a change of C to an armed calendar moves
       ``cal_next``, the demux routes every client by table A for good.
     - serious
     - Each alignment start loads ``cal_next`` with the reference instance's C,
       and the arming rule governs only later changes. C counts as changed only
       after its instance has been in Lock for two cycles, so the first C after
       lock is not a change.
     - ``+test=errors``: the core reset while traffic runs on calendar B,
       then aligned again on B with no unexpected-calendar alarm. A controller
       that judges C one cycle after Lock fails it.
   * - R12
     - A write that sets the enable is pending when the core alone is reset for
       its minimum time. The core's synchronizer still shows the request high
       when the reset ends, and a core that took it as new would set the enable
       although the master got ERROR.
     - serious
     - After a core reset the core side waits until its free-running
       synchronizer shows the request low before it takes a request. After an
       AHB reset the port raises no request until the synchronized acknowledge
       is low and 7 cycles have passed, longer than a late acknowledge takes to
       rise and fall.
     - ``+test=regs``: a CTRL write cut by a core reset of three edges at
       sixteen phases of ``ahb_clk``, with OKAY accepted only where the core
       could have answered before its synchronized reset and ENABLE at 0 after
       each, and accesses cut by an AHB reset followed at once by a new one,
       which gets its own answer. The case first expected ERROR in every phase
       and failed in six of eight; the specification now states that an answer
       given before the synchronized reset ends OKAY. With resets of the
       allowed width, removing the core's wait for a low request is not seen:
       the request has already fallen when the core leaves reset.

Closure review
--------------

Reading the signed-off base revision against its layout and its tests found
four more cases, and the rebuild of both revisions a fifth. The runs named in the last column are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The ECO stage on the base of signoff-10 left 14 router violations
       beside the register file. The placer had packed the register file,
       the calendar controller, the alarm counters and half of the AHB slave
       into the mouth of the channel under the demux, which also carries the
       bus of member 0 and the schedule port, so the new cells landed up to
       7.4 um from their cones and global routing overflowed around them.
     - moderate
     - The AHB slave is placed in a region beside its west pins and the
       register core (register file, calendar controller, alarm counters,
       capture) in a region west of the demux's south-west corner, filled to
       30%. No signal of the top uses M6 or M7 over that region, so rerouted
       nets never meet the straps.
     - Runs ``room-1`` to ``room-7`` (runs/eco_room.rst): the ECO stage on the
       new base has no global-route overflow near its cells and no router
       violation, and the register port crossing keeps 352 ps of its 960 ps
       bound.
   * - R14
     - The flow's own timing of the top read +4.4 ps where sign-off read
       +60.1 ps on the same layout. The router's timer takes the early
       arrival at an output's reference pin for setup and gives credit for
       the shared clock path, sign-off the late arrival and no credit, so the
       flow repaired client outputs that passed (about 1,200 cells at the top).
     - moderate
     - The layout stages read the constraints on estimated or extracted wires
       and move every output delay that counts from a reference pin by that
       pin's spread, less the shared part, corner by corner.
     - Runs ``correl-1`` and ``correl-2`` (runs/timing_correlation.rst): the
       flow agrees with sign-off within 10 ps or reads lower at every level;
       the stage checks' planted fault of an unreadable output delay.
   * - R15
     - The repack queue keeps seven groups, and six had passed the bench, so
       its margin was not known. A far reader of frame rank 4 against a
       latest member of frame rank 0 fills it to 21 blocks, its whole size.
     - minor
     - None in the RTL. The fit test a cycle ahead holds a landed word back
       until it fits, so the queue never overflows, and the read slots that a
       far reader gives up (4 at most) stay within the deskew depth. The
       specification derives the bound (Reader, Repack queue).
     - The rate model's sweep over every skew from 0 to ``DESKEW_DEPTH``,
       every pair of frame ranks and both write phases (9,090 cases); the
       reader's assertion ``a_queue_bound``, seen to fire at a bound of 19.
   * - R16
     - A build from an empty ``build/`` on a new machine started the top's
       clock tree without the partitions' fast views, and merged the
       partitions into the top's GDS as empty cells when their GDS views did
       not yet exist.
     - moderate
     - Both views are prerequisites of the top's stages that read them, so
       make builds them first.
     - The clean rebuild (``signoff-11``, ``signoff-12``: every figure of
       signoff-7 and signoff-8 repeated) and the clean ``make signoff`` of
       the release.
   * - R17
     - Step 2 of the ECO hangs new flops on a scan enable net of the register
       file. The stage repaired slews on estimated wires only, and sign-off
       read 0.3247 ns on 30 pins of that net against the limit of 0.32 ns
       (run ``signoff-17``).
     - moderate
     - The stage repairs slews with the base's margin of 20%, and once more
       on the extracted wires before its setup and hold rounds.
     - Run ``signoff-18``: the worst slew of the ECO revision is 0.3146 ns on
       the same net, and every check passes.


Spare cells and the metal revision
----------------------------------

The plan for spare cells and a metal-only third change was reviewed before it
was built. Each finding changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - The first plan for change 3 held each pulse alarm on ``mux_alarm[6:2]``
       for two cycles, so that a mux sampling at half rate sees every event.
       For one event a mux that counts cycles read high counts 1 in ``eco``
       and 2 in ``metal``, and a half-rate mux misses about half the pulses
       of ``base`` and ``eco``. No reading of the port suits every delivered
       revision, and the ports are frozen.
     - serious
     - Change 3 leaves the ports alone. It adds ``ECO_ALARM[11:8]``
       ``CRC_SEEN``, a sticky flag per member, set by an OH CRC error on
       either instance and cleared by writing 1, specified at the registers
       (:doc:`eco`, CRC seen flags).
     - ``+test=errors`` with ``+revision=metal``: each member's flag by
       instance A and by instance B alone, a clear, an error in the cycle of
       the clear, a core reset in traffic, and the bits at 0 in ``base`` and
       ``eco``. The scoreboard holds ``mux_alarm[6:0]`` in every cycle to a
       recorded trace, the same one for ``eco`` and ``metal``
       (``tb/alarm_trace.py``).
   * - R19
     - With the stretch of R18, events 2 or 3 cycles apart merged for a
       rising-edge counter, not only consecutive ones.
     - moderate
     - Removed with R18. The mux-side pulses keep their one-cycle rule in
       every revision.
     - The ``mux_alarm`` comparison of R18.
   * - R20
     - About 1.5% of the cells as spares raised the partitions' start
       utilization by 0.7 to 0.8 of a point on their fixed outlines (member
       about 54.7%, demux about 46.8%), because a spare is about as large as
       an average cell of the design.
     - moderate
     - The partitions take about 0.8% of their cells as spares, so that start
       utilization with spares stays within half a point of 54% and 46%, and
       the top about 2%. Utilization is reported with and without spares.
     - The floorplan and layout-target checks of every level of the new base,
       spares counted (:doc:`specification`, Spare cells).
   * - R21
     - Every register outside the new bits reads alike in ``eco`` and
       ``metal``, so software cannot tell which revision it runs on before it
       relies on ``CRC_SEEN``.
     - moderate
     - ``CONFIG[31:24]`` ``REVISION``, 0 in ``base``, 1 in ``eco`` and 2 in
       ``metal``, from a tie-high and a tie-low cell per bit beside the
       register read logic, so that each revision changes it in metal.
     - ``+test=regs`` and every core reset in each revision read ``CONFIG``;
       the metal step's equivalence proof covers the field.

Deep derivative
---------------

The plan for the deep derivative (:doc:`specification`, Deep derivative) was
read against the requirements and release 1.1 before its RTL was written.
Each finding changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - At 54% start utilization the eight SRAMs and their halos leave logic
       columns of about 9 um. With bank 0 in the south row and bank 1 in the
       north row, each column carries about 204 write bits past bank 0 and
       204 read bits past bank 1, about 91% of its vertical tracks before any
       SRAM pin or logic.
     - serious
     - The rows divide the word by bit slice: the south row holds both banks
       of slices 0 and 1 and the north row both banks of slices 2 and 3, so
       about 51 data wires a column pass a row. The outline follows from the
       synthesized cell area, and a floorplan and global-route trial came
       before the rest of the member's layout.
     - Run ``member-deep-1`` and its congestion map (runs/, "Deep member
       floorplan and global-route trial"), which also showed the queue's slot
       selects and clock trees crossing the columns; the routed layout with no
       router violation and ``make check-floorplan-fxdm_member_deep`` at 54%
       start utilization.
   * - R23
     - The plan let the taller members be clocked late by their insertion
       delay. Release 1.0's first top trial did that and missed hold on all
       796 ``rx`` inputs by about 270 ps at SS, because ``rx`` has a minimum
       input delay of 0.
     - serious
     - The release's clock scheme stays: the top's tree leads each partition
       pin by that partition's own insertion delay, with root stages for the
       deep member's longer insertion. The ``rd_data`` and client shares are
       unchanged.
     - Flat timing of the deep top at SS and FF in both modes
       (``make check-flat-timing-deep``), which reports ``rx`` hold and each
       member's clock lead.
   * - R24
     - Widening ``fill`` in ``rtl/`` stops ``eco/apply.sh``, because patches
       01 and 03 carry the 9-bit port as context, and a register core box
       found by query for both outlines moves the release's placement by any
       rounding.
     - moderate
     - The derivative's RTL is a copy, ``rtl/`` with patches 01 to 03 and its
       own patches applied by make, and its levels have settings files of
       their own. Shared flow scripts gain only branches that a setting of the
       derivative turns on.
     - ``make check-release-hashes``: the synthesized netlists and routed DEFs
       of the member, the demux and the three revisions of the top against a
       table from release 1.1's build, with its fault case.
   * - R25
     - Release 1.1's member draws 38.1 mW, 18.1 mW of it logic, so the deep
       member draws about 59 mW rather than 48 mW, and the partitions about
       263 mW. A member supply pin of the top then carries about 4.7 mA, which
       puts the top's drop near 1.3% of its 2% share.
     - minor
     - The plan restates the figures, and the deep top's grid is sized for
       them.
     - The IR drop checks of ``fxdm_member_deep`` and ``fxdm_top_deep`` at
       sign-off.
   * - R26
     - With ``ID`` "FXM1" and ``REVISION`` 2 the derivative reads like the
       ``metal`` revision, and a release 1.1 driver reads a high-water mark of
       512 through ``[8:0]`` as 0.
     - moderate
     - ``ID`` reads "FXD1", ``REVISION`` counts the derivative's revisions from
       0, ``CONFIG.DESKEW_DEPTH`` reads 1,016, and :doc:`interface` gives the
       derivative's map with the widened fields.
     - ``+test=regs +revision=deep`` and the core resets of the other deep runs
       read ``ID`` and ``CONFIG``; the errors run reads a high-water mark of
       512 after the overflow.
