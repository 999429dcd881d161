Member stored by bit
====================

The member of run ``route-1`` did not route on M2 to M5 (record
``member_route``): about 900 nets crossed the middle of the die on the two
horizontal layers of the strips, most of them between the SRAM data pins and
the repack queue. The word was stored by block, so bit *b* of the six blocks
lay in all four SRAMs and every bit of the repack queue needed wires to both
halves of the member.

Run ``route-3`` (commit 19ca4a2) stores the word by bit instead: SRAM *s*
holds bits 17s to 17s + 16 of all six blocks, SRAM 3 also the tags, and the
``rx_data`` pins enter bit-major like the ``rd_data`` pins leave. Only the
wiring between the packer, the SRAMs and the reader changed; the outline,
utilization and placement settings stayed.

======================================  ============  =======
Figure                                  route-1/2     route-3
======================================  ============  =======
global-route edges over the adjustment  8,974         108
edges over the real tracks              16,281 (25%)  1 to 2
detailed-route violations               8,446         0
setup at SS after extraction (ps)       not routed    +25.1
hold at FF after extraction (ps)        not routed    +11.3
======================================  ============  =======

The member's sign-off (``signoff-1``, commit cd6f772, with the bench as it
stood in the working tree then) passed 26 checks, including routing, DRC,
LVS, slack (setup +27.2 ps, hold +11.7 ps), clocks, electrical and IR drop
(0.52% against the 1% share). It failed on mutants (25 of 30 caught, 83.3%
against 85%) and on the record, which needs a run with ``--record``. The
static IR estimate of the placement (3.5% with default activity) was far
above the sign-off figure, which uses the workload's activity.
