Demux from placement to sign-off
================================

Runs ``demux-1`` to ``demux-3`` took the demux of the first placement
(commit 52cf315) through the clock tree, routing, the final database, GDS
and its views, and ran sign-off on each result. All three used 8 threads.

First pass
----------

``demux-1`` routed clean on M2 to M6 and met timing with extracted wires,
but sign-off stopped in seven checks on two faults of the layout flow:

.. code-block:: text

   ERROR: Cannot add cell `\sram_clock_u_table_a_u_ram' because a signal
   with the same name was already created
   fail port_buffers: 5 ports meet logic with no buffer or pad between:
   advance, cal_next, core_rst_n, frame, sched_req

The buffer that clocks each SRAM had the same name as its net, which the
netlist reader of sign-off refuses, and the parasitics of those two nets
were then missing too. The buffer is now ``sram_clock_<macro>_buffer``. The
five control inputs fanned out to gates straight from the port, which the
placement's repair had left alone because no limit was broken. The clock
tree stage now puts a buffer on every input port that reaches anything but
buffers and register data pins, and on the scan inputs.

Hold at the first flop of a chain
---------------------------------

In ``demux-2`` the worst hold at FF was 1.4 ps, from ``scan_in[2]``
straight into the first flop of its chain. Routing had left it at 12 ps by
its estimate and extraction gave 4 ps. A hold margin of 16 ps in the routing
stage added 1,400 cells and did not touch that path. The buffer on each
scan input took it to 6.5 ps with the margin back at 12 ps.

Results
-------

========  =========  ==========  =========  ==========  ========  ===  ===========
Stage     WNS SS     Hold SS     WNS FF     Hold FF     Overflow  DRC  Utilization
========  =========  ==========  =========  ==========  ========  ===  ===========
4_cts     +48.5 ps   +26.4 ps    +133.9 ps  +10.5 ps                   49.7%
5_route   +51.1 ps   +32.9 ps    +136.7 ps  +12.0 ps    6 edges   0    50.5%
final     +54.8 ps   +27.0 ps    +141.6 ps  +6.5 ps                    50.5%
========  =========  ==========  =========  ==========  ========  ===  ===========

The routing figures are those of the global route's estimate, the final ones
of the extracted wires. TNS is 0 at every stage. The six gcell edges of the
global route are over the capacity that the 20% adjustment leaves, but none
over the tracks. The tree has 186 to 196 ps of latency at SS, 9.6 ps of skew
by its builder, and a mean register arrival of 180 ps at SS and 108 ps at
FF with extracted wires. The SRAMs are fed two levels above the leaves. The
final layout holds 18,287 cells (5,214 flops, 2,377 buffers and delay cells,
959 taps) and 113,459 fill cells, in 6,408 um2 with the two SRAMs.

Sign-off of ``demux-2`` and ``demux-3`` passed every check of the layout
(placement, grid, macros, parasitics, electrical, slack, corners, clocks,
lvs, routing, drc, power and ir). ``demux-3`` was run with ``--record`` and
wrote the demux's row of ``runs/signoff.csv``.

============================  ==========  ==========
Sign-off figure               demux-2     demux-3
============================  ==========  ==========
Setup slack                   56.0 ps     55.5 ps
Hold slack                    1.4 ps      7.0 ps
Port skew (limit 48 ps)       12.0 ps     12.0 ps
Mean clock arrival at SS      178 ps      178 ps
IR drop (limit 1%)            passed      0.33%
Power at TT                   27.0 mW     27.0 mW
============================  ==========  ==========

The worst hold of ``demux-3`` runs from ``sched_word[2]`` to
``u_access.word_q[2]`` at FF. Two checks failed outside the layout, and
are not the routing stage's to mend:

* ``gatesim`` stops at time 0 on the assertion ``a_landing_free`` of
  ``fxdm_member_reader`` in ``fxdm_tb.dut.u_member0``, with the synthesized
  netlist and with the routed one alike.
* ``mutants`` caught 13 of 20 control mutants (65%, at least 70).

The whole sign-off took 13.5 minutes and under 4 GB.

Unchecked
---------

The reordered scan chains were traced for length and end flop, but not
flushed in simulation.
