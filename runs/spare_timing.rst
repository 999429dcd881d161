Run spare-timing: the setup slack that release 1.1 lost beside its spares
=========================================================================

Release 1.1 added spare groups to every level, and sign-off's setup slack at
SS fell from release 1.0 (``record-1``) to release 1.1 (``record-4``): the
member from +45.8 to +28.8 ps, the demux from +32.1 to +10.1 ps and the top
from +99.2 to +67.1 ps. We looked for the paths that lost it and for spare
cells, or cells that the spares pushed aside, on or beside those paths.

Run ``spare-timing`` compares a rebuild of ``record-1``'s layouts (commit
93bafcc, whose flow figures equal ``record-1``'s: +32.2, +30.4 and +97.7 ps)
with ``record-4``'s databases. Both were timed the same way in the open
timer: the routed DEF, the flow's extracted SS parasitics, the level's
functional constraints read as sign-off reads them and propagated clocks.
This reads +38.0/+21.8 ps (member), +26.9/+6.7 ps (demux) and +97.6/+65.7 ps
(top), the same losses as sign-off's within 2 ps. The netlists of the
partitions are the same in both releases, and the flow of 37de8f1 with the
spare insertion left out rebuilds ``record-1``'s member and demux DEFs byte
for byte, so the spares are the only input that changed.

Worst paths
-----------

=========  ==================================================  =========  =========
Level      Worst path of the release (start, end)              record-1   record-4
=========  ==================================================  =========  =========
member     ``u_reader.landed_drop[0]`` to                      +38.0 ps   +87.0 ps
           ``u_reader.g_slot[3].stored[39]``
member     ``u_overhead.g_crc[1].u_crc.remainder[11]`` to      +79.8 ps   +21.8 ps
           ``remainder[12]``
demux      ``member_data[593]`` to                             +26.9 ps   +26.4 ps
           ``g_group[5]...g_slice[10].u_slice.exchange_q[2]``
demux      ``member_data[708]`` to                             +53.4 ps   +6.7 ps
           ``g_group[4]...g_slice[4].u_slice.even_high_q[3]``
top        ``u_demux`` to ``client_data[563]`` (record-1),     +97.6 ps   +65.7 ps
           ``client_id[80]`` (record-4)
=========  ==================================================  =========  =========

The same kinds of path are worst in both releases: the member's CRC
remainders, reader slots and read data, the demux's ``member_data`` inputs,
which carry hold buffers, and the top's client outputs. None of the twelve
worst paths of any level passes through a spare cell. Global placement is the
same in both releases, since the floorplans are equal and the spares are
inserted after it, and the cells that keep their names stand 0.05 to 0.18 um
on average from their places in ``record-1``. In the member, no such cell
within 5 um of a spare group moved more than 1.4 um. The member's worst path in ``record-4`` runs 7.8 to 19.7 um
from the lock groups (``spare_00`` and ``spare_01``), its cells moved at most
1.8 um, and its wires account for 4.0 ps against 7.0 ps in ``record-1``.
The demux's hold buffers on ``member_data[708]`` lie 17.5 um from
``spare_05``, and the top's client output buffers about 97 um from the
nearest group. No detour around a group appears on any of them.

What changed is the delay of the cells and the clock arrivals:

- member, ``remainder[11]`` to ``remainder[12]``: the data path grew from
  827.9 to 887.8 ps, all in its cells (821.5 to 884.7 ps). In ``record-1`` the
  repairs left the cone mostly in LVT cells and rebuilt three of its gates,
  in ``record-4`` 12 of its 16 gates are RVT. The routing stage's setup
  repairs of both started near -26 ps on global-route wires and stopped once
  no endpoint was within their 5 ps margin, at +40.1 ps in ``record-1`` and
  at +13.7 ps in ``record-4``;
- demux, ``member_data[708]``: the reference register of the input budget,
  the register nearest the mean clock arrival, moved from 203.4 to 226.7 ps,
  the capture register from 172.6 to 190.0 ps, and the port's hold buffers
  from 147.1 to 187.1 ps (a third one of 33.3 ps);
- top, client outputs: they reach the ports at the same time (606.0 and
  605.9 ps), but the required time fell from 703.6 to 671.5 ps. Output
  budgets count from the top register nearest its mean clock arrival, and the
  top's registers follow the members' insertion, which fell from 304.8 to
  271.9 ps.

The clock tree is built anew after any change of the placement, and the
spare groups changed it: the member's tree has 10 levels instead of 11
(latency 272.5 to 287.9 ps against 304.7 to 317.1 ps), and the demux's tree
has 323 buffers instead of 225 (216.0 to 227.9 ps against 191.7 to
206.2 ps). Spare groups without their flops changed it as well (member 312.2
to 325.8 ps, demux 208.3 to 216.0 ps). From there the repairs, the hold buffers on port paths and the
top's branch tuning take other turns. The losses are shared by whole
blocks, not by the cells near the groups. The slot registers of the member's
reader lost 31 ps on average within 10 um of a group and 25 ps farther away,
while the lock registers gained 36 to 112 ps and the packer's about 18 to
22 ps.

The spread of the flow
----------------------

To see how far the result moves on a small change that has nothing to do
with spares, we laid the partitions out again with the placement density
0.001 to 0.004 off its setting (0.58 for the member, 0.50 for the demux),
with and without spares, and the top with ``record-4``'s partitions at 0.001
and 0.002 off its 0.50, with and without its own spares. Setup at SS in ps,
open timer as above; the runs at the set density are the released layouts
and, for the partitions without spares, ``record-1``'s:

=======  ==========  ==========  ==========  ==========  ==========  ==========
Offset   member      member      demux       demux       top         top
         with        without     with        without     with        without
=======  ==========  ==========  ==========  ==========  ==========  ==========
-0.003   +2.0        -2.7        +8.3        +1.2
-0.002   +37.2       +34.8       +9.8        +4.5        +43.9       +55.4
-0.001   -5.9        +28.0       +19.5       -1.5        +11.0       +75.0
0        +21.8       +38.0       +6.7        +26.9       +65.7       +82.9
+0.001   +35.6       +28.8       +14.6       +16.5       +73.7       +72.1
+0.002   -3.8        +12.3       +25.8       +13.8       +68.0       +63.7
+0.003   +12.6       +12.3       +5.6        +9.9
+0.004   +24.4       +28.9       +12.2       +12.7
Mean     +15.5       +22.6       +12.8       +10.5       +52.4       +69.8
=======  ==========  ==========  ==========  ==========  ==========  ==========

One run each at the set density gave the member +25.9 ps with spare groups
without their two flops and +40.4 ps with the grid groups alone, and the
demux +12.6 and +9.3 ps. The top with ``record-1``'s partitions read +76.1 ps
with its spares and +95.1 ps without. The worst paths of every run belong to
the same kinds as above.

A change of the density by 0.001 moves a partition's slack by up to 43 ps
and the top's by up to 55 ps, with or without spares, and ``record-1``'s
member and demux were the best of their eight runs without spares. Paired by
density, the spares cost the member 7.1 ps on average, with a standard error
of 4.9 ps, and gave the demux 2.3 ps (standard error 4.3 ps). Both are small
against the spread of single runs (standard deviations of 14 to 17 ps in the
member and 7 to 9 ps in the demux). The top's spares cost it 17.4 ps on
average over five pairs (median 11.6 ps): 64 ps at -0.001, where two hold
buffers of 140 ps sit on the client outputs, and 11.6 and 17.2 ps at -0.002
and as set, while the two runs above the set density gained 1.5 and 4.3 ps.
As set, the top's registers were clocked 7.2 ps earlier on average with its
spares (7.9 ps with ``record-1``'s partitions), which moves the reference of
every port budget by about as much, but 10.8 ps later at -0.001.

Finding
-------

The slack was not lost on or beside the spare groups, and no spare cell or
displaced cell lies on a worst path or its detour. It is not a fault of the
spare placement, so the released base is not laid out again for it. In the
partitions it is mostly not a cost of density either: it is the spread of a
flow whose final slack moves by tens of ps on any small change of its input,
and the spare groups were one such change. A lasting cost of the member's
spares of a few ps (7.1 ps on average) cannot be ruled out, and the demux
shows none. The top's free regions are 3% full, so density plays no part
there, but three of its five paired runs lost 12 to 64 ps with its spares,
in the clock arrivals that its port budgets count from and in the hold
buffers on its client outputs. Whether that is a lasting cost of the top's
spare flops remains open.

The released figures meet timing, but four of the 32 partition runs
missed setup in the open timer, with and without spares (the worst by
5.9 ps), and the member at 0.577 with spares missed hold at FF by 13.6 ps in
the flow, so the release's margins rest partly on this spread.

For the derivative's spares, a placement that costs no timing is one whose
runs over several nearby densities read no worse than the same runs without
spares. The groups can stay beside the control logic and on a grid: the worst
paths do not pass them, and the run with grid groups alone showed no cost of
the focus groups beyond the spread. A placement should be judged on several
runs (eight resolve about 10 ps here), taking their mean and their worst run
as its figures, never a single run. Part of the spread comes from repairs
that stop at 10 ps (clock tree stage) and 5 ps (routing stage) of margin on
estimated wires, and part from the hold buffers on the port paths. A setup
repair on the extracted wires of the final stage, behind a setting of the
derivative's levels, should raise the runs that land low, but it was not
tried.

What was not checked
--------------------

- Sign-off's own timing, whose extraction reads the member up to 14 ps
  faster than the flow's, was not run on the rebuild or on the density runs.
- Hold at FF was not taken apart. The flow's hold figures of the density
  runs range from -13.6 to +15.4 ps.
- Eight runs per partition and five per top do not resolve a systematic cost
  below about 10 ps (partitions) and 20 ps (top), and the runs without flops
  and with grid groups alone are single runs.
- The top's density runs used ``record-4``'s partitions only, and the
  ``eco`` and ``metal`` revisions were not timed.
- The spare flops' scan enable pins, which were the clock tree stage's worst
  endpoint in ``record-4`` (-0.4 ps on estimated wires, with ``scan_en``
  left free in layout), were not followed further.
