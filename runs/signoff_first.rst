First sign-off of every level
=============================

Each level was routed and run through the whole sign-off once: the member in
``signoff-1`` (commit cd6f772), the demux in ``signoff-2`` (f14df69) and the
top in ``signoff-3`` (e76f511, with the bench as it stood in the working tree,
later committed unchanged in its checks). The partitions ran before the
bench's sharper checks for the mutants that survived.

==============  =========  =========  ======  ==========  ===================================
Level           Setup      Hold       IR      Power       Failed checks
==============  =========  =========  ======  ==========  ===================================
fxdm_member     +27.2 ps   +11.7 ps   0.52%   38.5 mW     mutants (83.3%), record
fxdm_demux      +58.3 ps   +5.9 ps    0.33%   27.1 mW     mutants (control 65%)
fxdm_top        +56.9 ps   +3.1 ps    error   error       equiv, rtl, crossings, power, ir,
                                                          drc, electrical, levels, record
==============  =========  =========  ======  ==========  ===================================

Both partitions pass every layout, deck and timing check: placement, grid,
macros, routing, DRC, LVS, slack in both modes at SS and FF, clocks,
electrical, power, IR drop, equivalence, the RTL comparison, crossings, gate
simulation from random starts and coverage.

The top's run showed five faults of its own, each fixed after it:

* ``drc`` found 16,903 ``V6.S.1-2-3`` markers in the via stacks from the rails
  to the M7 straps, which had no cut pitch. The stacks now use the same
  0.078 um cut pitch as the partitions' grids.
* ``equiv`` and ``rtl`` compared the partitions' scan inputs, which the RTL ties
  to 0 and the layout stitches into the top's chains. Those pins are now held
  at 0 in the comparison, as ``scan_en`` is (both then pass).
* ``crossings`` failed on a shift-mode reset entry that matched nothing, since
  shift mode is not searched (passes without it).
* ``power`` and ``ir`` stopped on the SRAM powers in the top's configuration:
  the SRAMs are macros of the partitions, whose own runs count them.
* The top's ``rx`` pins stood in bit order while the member pins had moved to
  bit-major order, so 784 pins were not under their partition pins. Each top
  pin is now placed at its own partition pin.

Still open: ``electrical`` finds 1,800 ports with no buffer between the port
and the logic. The ``rx`` and client ports run straight to partition pins, and
there is no row between the partitions and the die edge for a buffer; the
buffers that the tree stage puts on the west-edge ports do not survive repair.
``levels`` fails while the partitions fail their mutants, and ``record`` needs
a run with ``--record``.

The project's flat timing of the routed hierarchy, with the members and the
demux leading the top's mean arrival by their insertion delays, showed no
negative slack on the cross-level paths at SS and FF in both modes, and the
scan flush traced and shifted all eight top chains (19,813 scan flops).

Short excerpts of the partitions' reports are in ``runs/excerpts/``, and
pictures of the routed partitions in ``doc/images/`` (reduced copies of each
level's ``reports/6_final.png``).

The top's second run (``signoff-4``, on the layout of commit e4a4ba4 with these
fixes) passed 26 checks, DRC, LVS, equivalence, the RTL comparison, crossings
and power among them, with setup +102.5 ps, hold +7.2 ps and 183.9 mW. It
failed on static IR drop: 4.90% on VDD and 3.97% on VSS against the top's 2%
share, worst at the member centres, because the top's M6 and M7 straps at a
10.8 um pitch carry each member's 38.5 mW from the M7 pins. Port buffers,
levels and record stay open as above.
