Second review: calendar order, frame flags, grid and port buffers
=================================================================

A second review of the plan found four cases (design review R9 to R12). Two
of them changed the RTL after its freeze at 19ca4a2, so every level was laid
out and signed off again. The same pass closed the two items that the top's
run ``signoff-4`` had left open, its static IR drop and its unbuffered
ports. All runs used 4 threads.

Calendar order and frame flags
------------------------------

The client bus must carry the calendar in order, but a member's even group
holds A(s), B(s) and A(s+1) and its odd group B(s+1), A(s+2) and B(s+2), so
with a slot-by-slot group calendar no single advance holds twelve consecutive
calendar positions. The bench's new order check, which needs no model, failed
on the previous demux at once:

.. code-block:: text

   cycle 109514: lane 6 gives client 1010 frame 16 position 15 after frame 16 position 21

The demux now keeps each even group and delivers the pair as two halves
(commit 0abc4e0). Synthesis of the demux grew from 15,492 to 17,497 cells and
from 5,214 to 6,042 registers, and its outline from 68.04 to 73.98 um in
height at the same 46% start utilization.

The halves cost up to two cycles for some blocks. The readers' old rule,
which left a cycle without an offer before a frame's first group so that
``rd_frame`` could name the next group, cost one cycle through the OH period
after each frame start. With two registered flags and the selection in the
top (commit 18acbfe) the bench's worst latency with the old demux fell from
17 to 16 cycles, and with both changes it reads 17 against the limit of 18.
A repack queue of five groups overflowed at the full deskew depth in the
errors run, so the queue stays at seven.

Top grid and port buffers
-------------------------

The top's drop of 4.90% sat at the member centres. The analysis draws each
supply pin's current at the pin's middle, and a member's M5 pins are only
0.12 um wide, so the stretch of pin to the nearest M6 strap and the two-cut
V5 vias set the drop. A band of three M6 pairs now crosses the middle of the
member pins, and one M7 pair is centred on the demux. The 1,800 rx and client
ports had no buffer because the partitions sat on the die edge's rows; four
rows under the members and six over the demux now hold a fixed BUFx4 for every
port, which also turned member 0's FF hold miss on its rx inputs (-13.9 ps in
``top-4``) into a pass.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
Member die (um)             102.168 x 109.080   102.168 x 109.620
Demux die (um)              152.172 x 68.040    152.172 x 73.980
Top die (um)                460.080 x 191.700   478.224 x 199.260
Member setup / hold (ps)    +27.2 / +11.7       +47.3 / +10.5
Demux setup / hold (ps)     +58.3 / +5.9        +21.4 / +9.9
Top IR drop VDD             4.90%               0.85% (``signoff-10``)
Ports without a buffer      1,800               0
Latency (bench, cycles)     17                  17
==========================  ==================  ==================

Before is ``signoff-1``, ``signoff-2`` and ``signoff-4``; after is
``signoff-7``, ``signoff-8`` and ``signoff-10``.

Sign-off
--------

The member (``signoff-5``) and the demux (``signoff-6``) passed every check
on their first runs but failed the verdict on pending rows that no longer
matched a failure. With the rows removed both passed whole runs
(``signoff-7`` and ``signoff-8``). The register port case of R12 failed on
the design first: a CTRL write cut by a one-cycle core reset answered OKAY
in six of eight phases, where the interface promised ERROR. The write had
been answered before the synchronized reset took effect, and the reset then
cleared it, which no synchronous design can avoid. The specification now
states that outcome and a minimum reset width of three clock edges, and the
case checks it at full strictness.

The top's first whole run (``signoff-9``) passed 28 checks and failed
electrical on 77 scan enable pins of the alarm counters at 337 ps of slew
against 320 ps; with a 20% slew margin in the placement's repair the next run
(``signoff-10``) passed all 29 checks: setup +60.1 ps, hold +9.5 ps, IR
0.85%, mutants 29 of 30 and 19 of 20.

Not checked here: the calendar switch sweep from -8 to +8 runs outside the
sign-off bench, as before.
