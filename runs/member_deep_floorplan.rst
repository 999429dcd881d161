Deep member floorplan and global-route trial
============================================

The deep member holds eight 256x128 SRAMs in two rows that divide the word by
bit slice (design review R22). Before the rest of its layout, run
``member-deep-1`` placed the first synthesized netlist (14,173 cells, 3,471
registers, 2,487 um2 with scan flops) in that arrangement as planned: rows
abutting, columns of 9.056 um, halos of 1 um beside and 1.08 um above and
below the SRAMs, a core of 88.99 x 189.00 um at 54.0%. It ran
``make place-fxdm_member_deep`` and ``make cts-fxdm_member_deep``, then the
routing stage's global route alone, and ``check_routability`` on the
placement. ``make congestion-maps-fxdm_member_deep`` draws the overflow of
each global route over the cell density, and ``make picture-fxdm_member_deep``
the placement.

What the trial showed
---------------------

The trial route of placement, without the clock tree and at no adjustment,
looked harmless: 4 gcell edges over capacity, all on the west edge of column
B. The router's own estimate was not::

    [INFO GRT-9041] The design will route, but it is crowded: one in ten such dies stayed open.
    A first detailed routing leaves 12915 violations among 17794 nets, 2.7 a net where they lie
    ... 23% of the die asks for over 100%

With the clock tree (1,198 buffers, 478 to 493 ps of insertion) and the
routing stage's 20% adjustment, the global route failed with 31,948 edges
over capacity, nearly all vertical, on M3 (12,841) and M5 (13,302). The
congestion map showed both columns overflowing from end to end, and the
strips overflowing between the columns::

    [WARNING GRT-1285] 993 nets must cross the edge of the area from (17.1, 74.7) to
    (29.1, 179.0) um, but at these settings the router counts 797 tracks across it

A cut through column A at y = 140 um, traced back to the registers, showed
what climbs the column: 128 nets of the repack queue's slot selects, which
are formed once from ``landed_drop``, ``landed_frame``, ``landed_trim`` and
``tail`` and reach every slot's bit in all four slices, 81 nets of the landed
word, 60 clock nets (each of the 21 slot clock gates clocks 66 flops spread
over the four slices) and 24 of the input stream. R22 counted only the 51
data wires that pass a row in each column. The timing estimate on
global-route wires was -408 ps, on a path from the queue control in the
north-east corner, where the ``rd_*`` and ``fill`` pins pull it, down to a
slice of the south row and back up to ``rd_data``.

Fix
---

The trials below kept the netlist, the 54% start utilization and every pin,
and changed the floorplan where the map pointed. M1 to M4 are blocked over
the SRAMs and M5 runs north-south, so wires change columns only in the
strips and run north-south only in the columns. Widening the gap beside the
SRAM pin edges moved the limit from the columns to the strips (719 to 726
nets between the west and east halves on 566 to 694 tracks). A middle strip
between the rows gave those wires a third way across and emptied the
columns. The queue control, fenced into the east half of the middle strip,
reaches all four slices within about 100 um. A copy of each slot's clock
gate in every quarter of the core that holds some of its registers cut the
tree from about 1,000 buffers to about 400 and its wire from about 28,500 um
to 14,400 um. Halos of 2.16 um above and below each row finally gave the
strips the room that they lacked.

===============  ===================================  ==========  ========  ============
Run              Floorplan                            GR edges    Short of  Setup on GR
                                                      over adj.   tracks    wires (ps)
===============  ===================================  ==========  ========  ============
member-deep-1    as planned, 9.06 um columns          31,948      fails     -408 (est.)
member-deep-3    halos 2 um beside, 9.05 um columns   13,018      fails
member-deep-4    halos 3 / 2.16 um, rows abut         2,520       fails
member-deep-5    middle strip, halos 3 / 1.08 um      3,664       fails
member-deep-7    8 um columns, strips 28/36/36%       1,155       4         -168.4
member-deep-10   7 um columns, control fenced         1,905       6         -78.2
member-deep-12   and slot clock gates copied          1,149       358       -177.8
member-deep-15   and halos 2.16 um above and below    137         0         -53.4
member-deep-17   the same, 12 spare groups, by make   227         0         -33.2
===============  ===================================  ==========  ========  ============

Runs 2, 6, 8, 9, 11, 13 and 14 were dropped at their global route: the
narrower columns of run 2 (7.06 um with 2 um halos, 19,114 edges) and of
run 13 (6 um, 935 nets out of column B's north half on 878 tracks), the
control region between the columns (run 8, 823 nets across the middle on 719
tracks) and in the east half with 8 um columns (run 9, 914 on 771), the slot
clock gates in the region, which pulled 1,546 cells of their cones there
(run 11, -192.1 ps), and 1.62 um halos above and below (runs 6 and 14, 590
and 31 edges short of tracks). Most of the sequence changed one setting at
a time, so the table is closer to a sweep than the map alone called for.
Run 16 was run 15 with the spares' reach at 15 um instead of 40 um, built
by make with 11 spare groups (+29.1 ps at SS, +14.4 ps hold at FF after
extraction, and sign-off's timing passed at +40.8 and +12.4 ps). Run 17
added the twelfth group.

Result
------

Run ``member-deep-17`` (``make handoff-fxdm_member_deep``) routed with no
violation of the detailed router. Its die is 95.04 x 203.58 um (core 92.88 x
201.42 um), 8% more core area than the plan's 89 x 194 um, because the halos
carry no cells. The start utilization is 54.34% with the 168 spare
cells and 53.89% without. Sign-off's timing checks passed on it, and so did
its placement, grid, macro, routing, LVS, equivalence and rebuilt-view
checks and its DRC on 42 of the die's 210 windows.

====================================  ==============  ==============
Figure                                member-deep-1   member-deep-17
====================================  ==============  ==============
global-route edges over adjustment    31,948          227
edges short of real tracks            fails           0
detailed-route violations             not routed      0
clock buffers, insertion at SS        1,198, 478 ps   512, 352 ps
setup at SS after extraction (ps)     not routed      +29.3
hold at FF after extraction (ps)      not routed      +14.3
sign-off setup at SS, hold at FF      not run         +36.4, +11.3
====================================  ==============  ==============

Spare groups
------------

The twelve groups stand beside lock A and lock B in the south strip, beside
the queue control in the middle strip, beside the buffer pointers in column
B, and on eight grid points in the columns. Each moved from its point to the
emptiest stretch of rows within 15 um, as global placement left them,
because in release 1.1 the groups at the mean point of their control logic
were followed by a fall of 17 ps in the member's setup slack. Run
``spares-deep-1`` measured the cost of the groups alone: one global
placement of each member, legalized without spares, with the groups at the
mean point, and with the groups moved, then timed on the placement's wires
before any repair.

================  ======  ==============  ==============  =====================
Level             Spares  Setup WNS (ps)  Setup TNS (ps)  Cells moved over 1 um
================  ======  ==============  ==============  =====================
fxdm_member_deep  none    -131.3          -283.3          237
fxdm_member_deep  mean    -131.3          -283.0          238
fxdm_member_deep  moved   -131.3          -284.2          239
fxdm_member       none    +40.5           0               66
fxdm_member       mean    +40.6           0               66
fxdm_member       moved   +40.5           0               67
================  ======  ==============  ==============  =====================

The deep member's worst paths here are the scan enable's, which the clock
tree stage repairs. In neither member did the groups move more than two
cells by over 1 um or change the slack by more than 1 ps, because global
placement at a density of 0.58 leaves the logic nearly even, and the mean
point is hardly denser than its surroundings. Whole layouts of the deep
member's run 16 ended at +35.3 ps without spares, +42.7 ps with the groups
at the mean point and +29.1 ps with them moved, and release 1.1's member,
laid out once more with its groups moved, at +19.9 ps against its +21.2 ps.
These differences come from the later stages, which take any small change
of placement to a different layout. So the groups cost no timing in either
way, and the release's 17 ps is not explained by legalizing around them.

Read data registers
-------------------

All 198 input registers stand in the south strip under their pins, and 157
of the 198 read data registers in the north strip. Of the other 41, 32 of
slices 0 and 1 stand in the middle strip and up column A, where
timing-driven placement put them between their slice's queue in the south
row and the pins, and 9 stand just below the north strip. Run ``member-deep-18``
fenced all 198 into the north strip with the logic of their input cones, as
the queue control is fenced. That drew the queue's output multiplexers
(1,752 cells) out of the columns, and 2,061 nets had to leave column A's
north half on 944 tracks, so it was dropped. Run ``member-deep-19`` fenced
the registers alone: their multiplexers stayed in the columns, but its global
route left 71 gcell edges short of tracks and -72.3 ps of setup after repair,
against 0 and -33.2 ps, so it was dropped too.

Unchecked
---------

The trials timed with the flow's timer only. The equivalence check of the
flow covers the placed netlist, before the clock gate copies, and passed;
the routed netlist with the copies passed sign-off's equivalence check, but
the equivalence checker of the flow, run on it by hand, ended without an
answer after five minutes. Sign-off's power and IR checks could not run,
because the testbench does not know the derivative's revision yet (``BENCH
FAIL ... unknown revision deep``); the placement's static estimate with
default activity is 3.88% (VDD), against 2.75% for release 1.1's member,
whose sign-off then read 0.52%. The top has not been laid out with this
member, and its clock insertion of 352 ps at SS is 80 ps more than release
1.1's.
