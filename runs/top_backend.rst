Top from placement to GDS
=========================

Run ``top-1`` took the top from its placement through the clock tree,
routing, fill, extraction and GDS, on the working tree of commit 25531b9
with 6 threads and the tree builder's skew bounded at 25 ps. The demux came
in as its final views (abstract, Liberty of its extracted layout at SS, FF
and TT, and GDS), with its mean insertion delay of 179.9 ps at SS and
108.0 ps at FF from its own final report. The member has no routed layout
yet, so its placement views stood in, and the run is a trial.

Member views
------------

The Liberty view of the placed member has an ideal clock inside, so its
clock pin carries the whole unbuffered clock net:

.. code-block:: text

   pin("core_clk") {
     capacitance : 581.8528;
     ...
     timing_type : min_pulse_width;
     values("2068.81,2068.84,...

With that load the branch to a member pin took 927 ps. The run read a copy
of these views, made in the build folder, with the pin at 5 fF and without
the pulse-width arcs. Inside the member the clock stays ideal, so the
member's own timing at the top is only indicative, and the member is an
empty cell in the GDS.

Partition clock branches
------------------------

The tree builder saw the top's own 747 registers alone (mean arrival
203 ps at SS). Each partition pin then got a buffer of its own beside the
clock pin, tapping a trunk of BUFx4 delay stages there, and two stages at
the root of the top's tree gave the demux its lead. The first layouts of
the branches missed once the wires were extracted:

====================================================  ==============  =================
Branch to a member pin                                Members at CTS  Members extracted
====================================================  ==============  =================
buffer at the foot of the channel, fed by the trunk   -30 to +46 ps   (stopped)
buffer beside the clock pin, 56 to 170 um of wire     -2 to +3 ps     -43 to +6 ps
as above, with a repeater for pins beyond 80 um       -1 to +11 ps    +5 to +9 ps
====================================================  ==============  =================

Offsets are from the top's mean arrival at SS. With the buffer at the foot
of the channel, the trunk stage that drove two 112 um wires was much slower
than the others, so the taps moved back and forth and the arrival check
stopped the stage. Without a repeater, the placement estimate put 40 ps
too much on the 170 um wires to members 0 and 3. The repeaters stand at the
foot of the channel beside members 0 and 3 and below the demux pin.

With extracted wires, in ps, the offset being the arrival less the target:

============  ======  =====  =========  =========  =========  =========
Corner        Top     Demux  u_member0  u_member1  u_member2  u_member3
============  ======  =====  =========  =========  =========  =========
SS arrival    237.4   64.0   243.8      243.0      246.5      242.5
SS offset             +6.4   +6.4       +5.5       +9.1       +5.1
FF arrival    146.0   39.5   146.5      142.0      143.8      145.4
FF offset             +1.5   +0.5       -3.9       -2.1       -0.6
============  ======  =====  =========  =========  =========  =========

The top's registers arrive between 222.3 and 246.3 ps at SS and between
136.7 and 154.5 ps at FF. The demux target is the top's mean less the demux
insertion delay, so the demux leads by 173.4 ps at SS and 106.5 ps at FF.
The members' target is the top's mean. The member clock pins face the die
edge, so the last 56 um to each run on M6 along the south edge of the
member, partly in the 2.16 um strip under it.

Results
-------

=======  ========  ========  =========  ========  =========  ===  ========  ==========
Stage    WNS SS    Hold SS   WNS FF     Hold FF   Overflow   DRC  Antennas  Area
=======  ========  ========  =========  ========  =========  ===  ========  ==========
4_cts    +84.3 ps  -53.3 ps  +214.2 ps  -39.6 ps                            55,742 um2
5_route  +85.1     -15.4     +241.4     -16.9     234 edges  0    0         56,114 um2
final    +87.3     -56.4     +211.3     -33.4                0    0         56,114 um2
=======  ========  ========  =========  ========  =========  ===  ========  ==========

TNS is 0 at every stage. The routing figures are the global route's
estimate, the final ones extracted. The 234 gcell edges are over the
capacity that the 20% adjustment leaves, in the channel between the member
row and the demux, most of them between x = 140 and 220 um under the
demux's south-west corner, and none is over its tracks. Setup at the global
route before repair was +20.4 ps. Every hold miss, 796 at each corner, is
an ``rx`` input of a member, whose net runs straight from the port to the
member pin and is left alone by repair. All other ends meet hold, the shift
paths too, which the tree stage repaired with the scan enable lifted.

The final top holds 8,888 cells of its own (747 flops, 4 clock gates, 6,201
buffers and delay cells, 615 inverters), 6,994 taps and 946,781 fill cells.
Repair after the global route added 4,378 buffers, on nets into the
partitions or over them, and hold repair 90 cells in the tree stage and 237
in routing. The scan enable reaches its 756 loads through 47 buffers, at
most 33 on a net, and 17 ports on the west edge got a buffer. The GDS holds
the demux's layout and the top's, with the member and the SRAMs as empty
cells. The stages took 20 s (tree), 36 s (routing), 17 s (final), 70 s
(GDS) and 19 s (picture).

Open
----

* The ``rx`` hold. The member's first tree has a mean arrival of 279 ps at
  SS and 171 ps at FF, so a member clocked with the top's registers will
  miss hold at every ``rx`` input by about that much less its own margin,
  and the top cannot pad these nets. A member lead of its insertion delay
  clocks the member registers with the top's. A trial of that setting
  needed five root stages (top mean 381 ps at SS) and met the pins within
  13 ps.
* Port buffers. The 796 ``rx`` and 996 ``client`` ports meet a partition
  pin with no buffer between, because no row lies between a partition and
  the die edge.
* The member clock pin. On the north edge of the member, facing the
  channel where the top's registers sit, it would need no wire under the
  member.
* The member's final views, and then a rebuild of the top on them.
