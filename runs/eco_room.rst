Room for the ECOs in the top's base layout
==========================================

The ECO stage on the base of run ``top-6`` (run ``eco-1``) left 14 router
violations beside the register file. We rebuilt that base from commit 18dd1e8
with the same figures (352 edges over the adjusted capacity at global route,
setup +4.4 ps and hold +9.5 ps in the flow's final report) and ran the ECO
stage on it again as ``room-1``, which gave the same 14 violations. Runs
``room-2`` to ``room-7`` are on commit 18dd1e8 with the placement regions
described here.

Cause
-----

Placement packed the register file, the calendar, the alarm counters, the
capture registers and half of the AHB slave's registers at its target density
of 0.5 into the mouth of the channel under the demux, around the demux's
south-west corner at x = 163 um. They took x = 135 to 165 um from the member
row up to y = 145 um, where most 5 um squares were 40 to 60% full. The same
mouth carries the member 0 bus to the demux and the demux's schedule port,
whose pins sit at the demux's south-west corner. In the routed base, 420 wires
cross the 10.3 um channel at x = 163.3 um (194 on M2, 155 on M4, 46 on M6):
225 of them are bus wires, about 70 belong to the schedule port and about 40
are capture inputs. Of the 352 congested edges in the route stage's report, 64
(99 tracks) lie in the mouth, between x = 150 and 175 um.

Both ECOs change exactly this logic. In ``room-1`` the stage found free sites
for 59 new cells only away from their targets, up to 7.4 um, its global route
left 51 edges (55 tracks) over the adjusted capacity, all within 10 um of a
new cell's target, and the router's faults lay in one column of the mouth:

.. code-block:: text

   violation type: Short
     srcs: net:_03028_ net:eco_net_u_register_file_headroom_threshold_3___DFFE_PP__QN
     bbox = (163.1770, 118.9920) - (163.3970, 119.0160) on Layer M4

The other 13 lie between y = 114.6 and 121.1 um at the same x, on M2 and M4.

Fix
---

The top's placement now has two fence regions, each holding a set of registers
and the logic of their input cones, which are lifted once the placement stage
is legal. The AHB side of the register port stands beside its west pins. The
core side, with the calendar, the alarm counters and the capture registers,
stands west of the demux's south-west corner and above the channel, so the
mouth is left to the member buses and the schedule port:

.. code-block:: text

   Placement region ahb_side: 91 registers and 124 cells of their input cones, 41.6 um2 in 1080.0 um2 (3.9%)
   Placement region register_core: 565 registers and 1442 cells of their input cones, 342.8 um2 in 1131.0 um2 (30.3%)

With the regions alone (``room-2``) the ECO stage placed and routed its cells
without a fault, but it stopped at its frozen-layer check. The read data
registers that the ECO changes stand on the region's edge toward the AHB side,
and four of their input nets, about 25 um long, had M6 wires in the base:

.. code-block:: text

   nets of the base revision whose shapes on M6, V6, M7 moved: 4
     moved _01911_

So no signal wire of the top enters M6 or M7 over the core region, and the
nets inside it stay on M2 to M5. On that base (``room-4``) the ECO stage
(``room-5``) passes:

.. code-block:: text

   Frozen layers: no shape of the base revision moved, 17 rerouted nets have new shapes there

The crossing of the register port now spans about 120 um. Its worst path, from
``request_address[7]`` to a select register, has 351.9 ps of slack against the
960 ps bound in sign-off's timing at SS (573 ps in ``top-6`` by the flow's own
extraction, 343 ps in ``room-4``). The way back to the AHB side has 464 ps.

Results
-------

Base layout, at global route in the route stage and in the flow's final
report. The mouth counts the edges between x = 150 and 175 um and y = 110 and
125 um, the core region those inside its box, also in ``top-6``.

==========================================  ============  ============  ============
Figure                                      top-6         room-2        room-4
==========================================  ============  ============  ============
Edges over the adjusted capacity            352           84            147
Of them in the mouth (tracks)               64 (99)       8 (8)         11 (11)
Of them in the core region                  0             0             0
Setup at SS, flow                           +4.4 ps       +22.0 ps      +0.6 ps
Hold at FF, flow                            +9.5 ps       +11.1 ps      +9.5 ps
Router violations                           0             0             0
Setup and hold, sign-off timing             +60.1 ps,     not run       +51.7 ps,
                                            +9.5 ps                     +9.0 ps
==========================================  ============  ============  ============

The ``top-6`` sign-off figures are those of ``signoff-10``. The ``room-4``
ones come from ``room-6``, sign-off's timing and electrical checks alone, all
eight of which pass. There the worst setup path is a client output, from the
demux through its port buffer to the north edge, far from the regions. The
flow's final report reads the client outputs 51 to 56 ps lower than sign-off
does.

ECO stage on each base:

==========================================  ============  ============  ============
Figure                                      room-1        room-3        room-5
==========================================  ============  ============  ============
Base                                        top-6         room-2        room-4
Cells added, removed                        175, 29       171, 57       170, 62
Largest move of a new cell                  7.4 um        1.9 um        2.3 um
Global route, edges over capacity           51            0             0
Router violations                           14            0             0
Frozen layers                               not reached   4 nets moved  none moved
Setup at SS and hold at FF, flow            stopped       stopped       +2.9 ps,
                                                                         +8.7 ps
Setup and hold, sign-off timing             stopped       stopped       +54.6 ps,
                                                                         +8.8 ps
==========================================  ============  ============  ============

The sign-off figures of ``room-5`` come from ``room-7``, sign-off's timing and
electrical checks of the ECO revision alone.

Open
----

* ``room-4`` had no whole sign-off run. Only its timing and electrical checks
  ran, and the router's own count gives 0 violations.
* From ``room-2`` to ``room-4`` the base's congested edges rose from 84 to
  147. The added edges lie in the channel under the demux, between x = 200
  and 260 um, among the member buses and the buffers that the route stage's
  repair puts on nets into and over the partitions. Their cause was not
  traced.
* The ECO revision of ``room-5`` has had no whole sign-off run either. Its
  timing and electrical checks alone (``room-7``) pass.
* The region boxes are fixed coordinates, which hold only for the current
  outline.
