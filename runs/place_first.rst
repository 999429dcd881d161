First placement of every level
==============================

Run ``place-1`` took every level from synthesis through global placement,
scan stitching and repair, with the clock at 960 ps from the start and the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 29 ps of setup uncertainty.
The partitions ran at commit 52cf315, the top at f5b7cd1 on the partitions'
placement views.

===========  ========  ========  =========  ===========  ========  ====
Level        WNS (ps)  TNS (ps)  Hold (ps)  GR WNS (ps)  Overflow  SLVT
===========  ========  ========  =========  ===========  ========  ====
fxdm_member  +72.0     0         -8.1       -17.7        0         9.0%
fxdm_demux   +115.3    0         -8.0       +92.8        0         0%
fxdm_top     +55.4     0         -7.3                    0         0%
===========  ========  ========  =========  ===========  ========  ====

Every level is inside the 5% goal of the trial netlist at placement. Hold is
not repaired before the clock tree. The member loses 90 ps once the global
route's wires replace the placement estimate; its worst path then runs from
the packer to the write data of ``u_sram2``, across logic column A. The same
strip holds the read side's repack queue, and 21.5% of the member's area is
above the detailed router's capacity (peak 122%), in the north strip above
column A. The demux has room to spare.

The member's static IR estimate with default activity is 2.75% (VDD) and
2.85% (VSS) against the 1% share of the partition. Tighter M5 straps bring it
to 1.5% at a 2.7 um pitch, and to 0.8% at 1.35 um, but the latter leaves 36%
of the area over capacity and the global-route WNS at -239 ps, so the strap
pitch is settled at the routing stage with the workload's activity.

The top holds 4,717 cells of its own, 2,063 of them repeaters on the member to
demux buses, all in the channels. The trial global route has no overflow, with
116% at the demux's south-west corner.
