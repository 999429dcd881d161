Member routing on M2 to M5
==========================

Run ``route-1`` took the member of ``cts-4`` into global routing. With the
platform's usual adjustment of 25% on M2 to M5 it ended with overflow on
16,281 gcell edges and stopped. At no adjustment it still left 85. A detailed route started from that global
route to see where it breaks, and gave up after two starts with 8,446
violations (3,756 end-of-line keep-outs, 1,877 shorts, 1,597 end-of-line
spacings, mostly on M2 and M4).

Run ``route-2`` repeated the tree and the global route on the placement of
commit 52cf315 (density 0.58) with a 20% adjustment: 8,974 edges over
capacity, and 873 nets across the middle of the die on 655 tracks.

The violations of ``route-1`` lie in two places, counted in 10 um squares:

======================  ==========
Place                   Violations
======================  ==========
north strip, x 30-70    about 6,300
south strip, x 10-30    about 700
column A                under 200
======================  ==========

The north strip above the back-to-back pair S1 and S2 is the only way across
the die for the horizontal wires between the west half (S0, column A, S1)
and the east half (S2, column B, S3), besides the south strip. The SRAMs
block M1 to M4 over 84 um of the 107 um core, and M5 runs vertically, so
only M2 and M4 in the two 10.3 um strips carry this traffic. In the placed
member 756 nets cross the middle of the die (x = 51 um). After the tree and
hold repair about 930 do, against some 760 horizontal tracks that global
routing counts across that line at the usual adjustment, and about 1,000 at
none. M2 also loses one track a row to the follow-pin rails.

Outlines tried
--------------

Each trial ran floorplan, placement, tree and routing in a scratch copy of
the settings, with the flow otherwise unchanged.

=====  ============  ===========  =====  =========================================
Trial  Core (um)     Start util.  North  Result
=====  ============  ===========  =====  =========================================
-      100.0 x 106.9 54%          0.50   16,281 overflow, 8,446 DRC at no adjustment
A      100.0 x 113.9 47%          0.50   8,689 overflow, 928 nets on 761 tracks
B      100.0 x 110.7 50%          0.60   9,359 overflow, 922 nets on 744 tracks
C      100.0 x 120.4 42%          0.55   4,595 overflow, vertical now: 1,259 nets
                                         leave column A on 1,166 tracks
D      100.0 x 126.9 38%          0.55   4,753 overflow, as C
E      112.0 x 102.1 47%          0.55   25,705 overflow, strips too thin
G      120.0 x 102.6 40%          0.55   12,418 overflow, as E
H      112.0 x 110.2 40%          0.55   routed globally, 1,483 DRC left above
                                         S1 and S2 after six rounds
=====  ============  ===========  =====  =========================================

Taller strips move the limit to the 14.6 um columns, whose vertical tracks
must carry every SRAM connection out of the column, and wider columns take
the height from the strips. Trial H, at 40% and 12% more width, is the
first to route globally, and it still leaves violations where the strip
crosses the middle pair.

Diagnosis
---------

The member does not route on M2 to M5 with four SRAMs of full height in one
row. This is a fault of the floorplan, not of the routing stage, and it is
left to the floorplan. What helps is a horizontal passage through the SRAM
row (for example the two pairs at different heights, so that a strip of
logic runs between them), fewer nets between the halves (the bit-major
order of ``rd_data`` on the north edge brings every SRAM's data to every
part of the north strip), or routing on M6 over the SRAMs, which the
member's limits exclude today.
