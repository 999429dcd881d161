Run record-6: release 2.1, the tops laid out again after three RTL mends
========================================================================

Commit f39dbef mends three faults in the top's own logic (the AHB slave, the
calendar controller and the register file, in rtl/ and the patches). Run
``record-6`` lays out every level from an empty build folder of a new
machine (15 cores, 47 GB) and signs each one off with ``--record``. It was
made in steps rather than as one ``make signoff``, so that the layouts could
be read before the long sign-offs began:

- ``make -j2 gds-fxdm_top gds-fxdm_top_deep``, then ``make gds-eco`` and
  ``make gds-metal synth-metal``, at a0e1c06 (whose layout inputs equal the
  later commits'), at the pinned 4 threads, from 02:20 to 02:27; then the
  pin tables and every level's views and hand-off views;
- ``--only slack,electrical`` of the base top and the deep top on that build
  (``slack-6-top``, ``slack-6-deep``);
- the sign-off of every level with ``--record``, one at a time, from a clone
  of ee442e4 (b44b3d8 for the second run of ``eco``) whose build folder was
  a link to the same one;
- the project's own checks, the release hash check and the hand-off
  folders, beside the deep top's sign-off.

The partitions' synthesized netlists and routed DEFs (member, demux and deep
member) are byte for byte those of record-5. The base top's DEF and netlist
are new, and so are the ``eco`` and ``metal`` revisions made on it by the
same ECO scripts and metal map, and the deep top.

Layout
------

=====================  =============  =============  ============  ================
Figure (router)        fxdm_top       ``eco``        ``metal``     fxdm_top_deep
=====================  =============  =============  ============  ================
Setup at SS            +70.0 ps       +72.8 ps       +57.8 ps      +41.7 ps
Hold at FF             +12.8 ps       +13.4 ps       +13.4 ps      +15.7 ps
Router violations      0              0              0             0
=====================  =============  =============  ============  ================

The ECO steps added 53 and removed 10 cells (step 1) and added 165 and
removed 70 (step 2), moving and resizing none; the metal step used 25 spare
cells, touched 53 nets and rerouted 51 with no router violation. Sign-off's
slack check read +72.7 ps and +13.2 ps on the base top and +26.3 ps and
+15.4 ps on the deep top before their whole runs.

Sign-off
--------

Two runs failed on the first try, and neither on the design:

- ``signoff-59``, the base top before the partitions: every check passed
  but ``levels``, which needs a passing run of each partition on the same
  GDS and RTL in the build folder, and the partitions had not been signed
  off on this machine yet. The partitions were then run first.
- ``signoff-64``, the ``eco`` revision: every check passed but ``frozen``,
  with 49 removed cells that the table did not list and 47 listed names that
  matched nothing. The new base names its gates and repair buffers afresh,
  so ``flow/eco/frozen_except.py`` wrote the list again from the two steps'
  reports (b44b3d8), and ``signoff-66`` passed.

==========================  ==============  ==============  ================  ==============  ==============  ==============  ================
Figure                      fxdm_member     fxdm_demux      fxdm_member_deep  fxdm_top        ``eco``         ``metal``       fxdm_top_deep
==========================  ==============  ==============  ================  ==============  ==============  ==============  ================
Run                         signoff-60      signoff-61      signoff-62        signoff-63      signoff-66      signoff-65      signoff-67
Verdict                     SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at SS                 +28.8 ps        +10.1 ps        +36.4 ps          +72.7 ps        +75.1 ps        +66.6 ps        +26.3 ps
Hold at FF                  +12.5 ps        +12.2 ps        +11.3 ps          +13.2 ps        +13.2 ps        +13.2 ps        +15.4 ps
Static IR drop              0.46%           0.33%           0.52%             0.86%           0.86%           0.86%           1.59%
Power (TT, workload)        38.4 mW         27.1 mW         71.0 mW           184.4 mW        183.9 mW        183.9 mW        314.5 mW
Mutants, all / control      27/30, 20/20    30/30, 20/20    27/30, 20/20      29/30, 19/20    29/30, 19/20    29/30, 19/20    28/30, 18/20
Coverage, lines/branches    100%, 100%      100%, 100%      100%, 100%        99.2%, 98.8%    99.2%, 98.8%    99.2%, 98.8%    99.2%, 98.8%
Bench, all runs             14.8 s          30.1 s          30.5 s            30.9 s          23.7 s          33.9 s          35.9 s
Placed cells                19,433          25,572          21,271            12,925          13,063          13,063          12,431
Sign-off run time           8 min           8 min           12 min            17 min          16 min          20 min          85 min
==========================  ==============  ==============  ================  ==============  ==============  ==============  ================

The sign-offs ran from a clone outside the work folder, where sign-off finds
no lock, so each one reads "not applicable" for ``lock``. ``signoff lock``
and ``--only lock`` of all seven configurations passed at the same commit
in the work folder.

The partitions' figures equal record-5's but for the power and the latency,
which the bench's workload gives: the workload now measures 16 to 18 cycles
where it reached 17. We take this to come from the register accesses at its
start, each two ``ahb_clk`` cycles longer, which move the streams' phase
against the readers; it was not traced further.
The deep member's control mutant 99, which survived in record-5, is now
caught (the errors run changed with the new tests). The bench times are
sign-off's own simulation time in each run. They moved between 15.1 s
(``signoff-59``, with CI beside it) and 30.9 s (``signoff-63``, alone) for
the same base top and bench, so the machine's load sets them as much as the
bench does; ``metal`` read 33.9 s and the deep top 35.9 s, over the 32 s
asked of release 2.0 and under the 40 s that sign-off advises.

Own checks, hashes and hand-off
-------------------------------

Beside the deep top's sign-off, in the same build folder:

- ``make -k checks checks-eco check-eco-fault checks-metal
  check-metal-fault`` (``record-6-checks``) passed: scan flush of every
  chain, four-state reset, flat timing across the levels with no negative
  slack at SS and FF in func and shift for all three revisions (the demux's
  client registers within 0.4 to 4.0 ps of the top's mean arrival), the
  layout targets (SLVT 6.1% of the top's cells, IR 0.86%, outline
  2.400:1, channels 10.152 and 10.260 um) and the supply grid of ``eco``
  and ``metal`` equal to the base's, with their fault cases rejected;
- ``make check-release-hashes check-release-hashes-fault``
  (``record-6-hashes``): 10 of 10 files equal to release 2.1's table, which
  ``make release-hashes`` had written from this build, and the changed byte
  rejected;
- ``make handoff check-handoff`` (``handoff-6``): three folders of 62 files,
  and 144 figures timed from the folders' own files equal to their reports.

Run ``rebuild-6`` built every level again from a second empty build folder
at 05d7a6a in 9 minutes: the ten files of the hash table, the deep top's
netlist and DEF and the deep member's DEF are equal byte for byte.

The deep top
------------

The deep top's sign-off (``signoff-67``) started at 04:49 and gave SIGNOFF
PASS at 06:14, 85 minutes later, its first whole verdict. Its routing check
took 83 minutes: the checker runs each strip of the die at two tile sizes
and keeps only markers that both give. At 17 um one strip gave two markers
(M4 minimum width and end-of-line keep-out) on the 15 nm patch of
``net6311`` at (490.871, 207.936); a probe of our own on a 20 x 15 um box
around it gave the same two at 17 um and none at 21.3 um, and the check
passed with no marker, so they are the tile-edge markers that sign-off's
help describes.

After it, in the same build folder:

- ``make -k checks-deep``: scan flush of the deep member and deep top,
  four-state reset, flat timing with no negative slack at SS and FF in both
  modes (each member's registers within 1.9 to 7.2 ps of the top's mean
  arrival), and the layout targets (SLVT 2.6% of 12,431 cells, IR 1.59%
  from sign-off, M1 to M7, 280 spare cells) pass;
- ``make handoff-deep check-handoff-deep check-faults-deep`` (``handoff-7``):
  62 files, 96 figures timed from the folder's own files equal to its
  reports, and the derivative's six fault cases rejected.

What failed or went unchecked
-----------------------------

- ``signoff-59`` and ``signoff-64`` failed as told above, and neither was
  repeated at that commit: the base top passed at the same commit once the
  partitions had, and ``eco`` at b44b3d8.
- The release pass ran in part (below): the deep top was not run at the
  release bars.
- The lock check was not applicable in the sign-off runs (see above).

Release bars
------------

Run ``release-3`` then signed off six levels with ``--release`` on the
second build folder of ``rebuild-6``, one at a time, partitions first, from
the work folder at 1ba0188, so that the lock check ran too:

================  ==========  ============================================
Level             Run         Verdict and bench
================  ==========  ============================================
fxdm_member       signoff-68  SIGNOFF PASS, record equal, bench 20.3 s
fxdm_demux        signoff-69  SIGNOFF PASS, record equal, bench 15.2 s
fxdm_member_deep  signoff-70  SIGNOFF PASS, record equal, bench 29.0 s
fxdm_top          signoff-71  SIGNOFF PASS, record equal, bench 33.4 s
``eco``           signoff-72  SIGNOFF PASS, record equal, bench 28.0 s
``metal``         signoff-73  SIGNOFF PASS, record equal, bench 24.6 s
================  ==========  ============================================

The deep top was not signed off at the release bars, and the own checks and
hand-offs were not run on the second folder, since the 85 minutes of the
deep top's sign-off did not fit in the time there was. CI passed beside the
member's run on a fresh clone of 1ba0188 in 634 s (``ci-10``).
