First clock trees of the partitions
===================================

Runs ``cts-1`` to ``cts-4`` built the clock tree of the member on a
placement made just before commit 52cf315 (at a placement density of 0.72)
and repaired setup and hold at SS and FF in one session, with a 10 ps setup
and a 10 to 12 ps hold margin. Each run changed
one thing that the one before showed, and the member then showed the same
steps on the demux.

SRAM clocks
-----------

In ``cts-1`` the SRAM clock pins were taken off the tree before it was built
and hung on the nearest ungated leaf net afterwards. The pin takes 25 fF, so
each leaf that received an SRAM slowed down by about 90 ps:

.. code-block:: text

   152.83         network latency u_reader.g_slot[9].stored[16]$_DFF_P_/CLK
           396.71 network latency u_sram2.u_ram/clk

With the SRAMs clocked 90 ps after the flops that write them, their 50 ps of
hold needed several buffers at every input. From ``cts-2`` on, each SRAM
clock pin has a buffer of its own (``sram_clock_<macro>_buffer``, BUFx12)
beside the pin. In ``cts-4`` it is fed two levels above the nearest leaf, so
that the SRAMs of the member are clocked 0 to 40 ps before the mean of the
flops (269 and 227 ps against 270 ps at SS). Setup into the SRAMs kept
136 ps.

Hold and the scan chains
------------------------

Hold repair stopped at its buffer limit in ``cts-1`` and ``cts-2`` (3,594
and 3,550 buffers, FF hold -8.1 and -2.4 ps). Counted before repair, most
ends short of hold were shift paths:

==============  ===========  ==========  ============
Ends at FF      SI           D           SRAM input
==============  ===========  ==========  ============
Negative        975          218         292
Under 10 ps     625          36          73
==============  ===========  ==========  ============

The chains were stitched by location before the tree, so neighbours in a
chain sit on different branches. The 5% early and late derates on clock
paths of about 190 ps at FF then cost up to 20 ps that reconvergence does
not give back. ``cts-3`` let hold repair use the kit's HB delay cells,
which the bar on ``*xp*`` cells leaves out, and met hold with 2,716 cells.
``cts-4`` reordered each chain after the tree so that the flops of one leaf
net follow each other. The chains keep their flops and counts (865 or 866),
and each now crosses branches 68 to 102 times.

A larger tree buffer list (BUFx8, BUFx12, BUFx16f instead of BUFx4, BUFx8,
BUFx12) cut the latency from 318-333 ps to 266-286 ps at SS and the shift
paths short of hold from 975 to 783.

=======  ===============  =============  ==========  ==========  ===========
Run      Change           Hold cells     WNS SS      Hold FF     Utilization
=======  ===============  =============  ==========  ==========  ===========
cts-1    first tree       3,594 (limit)  +13.7 ps    -8.1 ps     66.0%
cts-2    SRAM buffers     3,550 (limit)  +6.5 ps     -2.4 ps     65.9%
cts-3    delay cells      2,716          +9.5 ps     +10.0 ps    63.9%
cts-4    chain order      1,048          +30.4 ps    +10.0 ps    62.0%
=======  ===============  =============  ==========  ==========  ===========

On the demux the same flow inserted 913 to 968 hold cells for 5,214 flops.

Still open
----------

The tree builder is held to 25 ps of skew by an option of the router's own,
which the hook file of the tool folder has to pass. Without it the builder
may spend up to a tenth of the period on skew. The reordered chains were
checked for their length and their last flop, but not flushed in
simulation.
