Runs record-4 and release-2: release 1.1 from empty build folders
================================================================

Run ``record-4`` is ``make signoff SIGNOFF_ARGS=--record`` of commit
37de8f1, started at 00:24 on an empty build folder at the pinned 4 threads.
It ran through without a stop and ended with exit status 0 after 2 h 48 min.
In that one run it:

- built the member, the demux and the base top with their spare groups to
  GDS, the two ECO steps of the ``eco`` revision on the base's routed
  database, and the metal step of the ``metal`` revision on the ``eco``
  revision's routed database;
- signed off with ``--record`` the member (``signoff-35``), the demux
  (``signoff-36``), the base top (``signoff-37``), the ``eco`` revision
  (``signoff-38``) and the ``metal`` revision (``signoff-39``): SIGNOFF PASS at
  each;
- ran the project's own checks on all three revisions, with the fault cases of
  ``eco`` and ``metal`` (``record-4-checks``);
- built the hand-off folders of the three revisions and timed each from its own
  files (``handoff-3``).

Sign-off wrote the same figures to runs/signoff.csv that ``record-3`` had
written, so the committed record did not change: the layouts repeat exactly at
the pinned thread count. The README's targets table comes from this run.

The machine did not run this pass alone. CI (``.ci/run`` on a clean clone with
an empty HOME, run ``ci-1``) ran at the lowest priority beside the member and
demux layouts for its first 17 minutes, and passed in 1,012 s. The release
pass started 35 minutes before this one ended, beside the hand-off and its
check. Neither shares a file with this run; the bench times below come from
sign-off runs with neither beside them, except the member's (CI ran then).

Results
-------

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      fxdm_member     fxdm_demux      fxdm_top        ``eco``         ``metal``
==========================  ==============  ==============  ==============  ==============  ==============
Run                         signoff-35      signoff-36      signoff-37      signoff-38      signoff-39
Verdict                     SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at SS                 +28.8 ps        +10.1 ps        +67.1 ps        +71.2 ps        +72.0 ps
Hold at FF                  +12.5 ps        +12.2 ps        +12.0 ps        +11.9 ps        +11.9 ps
Static IR drop              0.46%           0.33%           0.85%           0.85%           0.85%
Power (TT, workload)        38.1 mW         27.1 mW         183.1 mW        182.9 mW        182.9 mW
Mutants, all / control      27/30, 20/20    30/30, 20/20    29/30, 19/20    29/30, 19/20    29/30, 19/20
Coverage, lines/branches    100%, 100%      100%, 100%      99.5%, 99.1%    99.5%, 99.1%    99.5%, 99.1%
Bench, all runs             27.5 s          22.7 s          25.4 s          32.7 s          36.7 s
Spare cells                 154             168             252 + 16 ties   all free        25 used
==========================  ==============  ==============  ==============  ==============  ==============

The bench times are sign-off's own simulation time in each whole run. They
differ from ``record-3``'s (27.0, 29.7, 29.9, 31.0 and 31.1 s) by up to
7 s in either direction on the same design and bench, so a figure a few
seconds under the 40 s bar is not a margin that holds on a loaded machine.

The ECO steps: step 1 added 55 cells and removed 10, step 2 added 168 and
removed 68, none moved or resized, 406 and 740 nets rerouted, no router
violation (``record-4-step1``, ``record-4-step2``). Sign-off's frozen check
counts 218 cells added and 74 removed against the base, and 1,043 nets
rerouted. The metal step (``record-4-metal``) used 25 spares (21 gates and 4
flops), touched 53 nets and rerouted 51, with no router violation, and added,
removed, resized and moved no cell; its paths through the spares have
+196.9 ps of setup at SS and +17.8 ps of hold at FF. Sign-off's frozen check
of ``metal`` against ``eco`` found no change in ports, placement, base layers,
clock tree, pins, pin order or outline, and 53 nets rerouted.

The own checks, in the same run after the sign-offs:

- base: the scan flush of the member (4 chains, 3,484 flops), the demux
  (4 chains, 6,066 flops) and the top (8 chains, 20,785 flops), the
  four-state reset, flat timing with no negative slack at SS and FF in both
  modes, and every layout target (SLVT share 2.3%, 0.0% and 6.3%; start
  utilization 54.34% and 46.48% with spares, 53.91% and 46.19% without;
  outline 2.400:1, channels 10.152 and 10.260 um);
- ``eco`` and ``metal``: the scan flush (20,788 flops after step 1, 20,800 in
  ``eco`` and ``metal``, the spare flops among them), the four-state reset,
  flat timing with no negative slack, the layout targets (SLVT 6.3%) and the
  supply grid equal to the base; each fault case was rejected as it should
  be.

The hand-off folders hold 62 files and a checksum manifest each, and
``check-handoff`` timed every level, mode and corner of each folder from its
own files: every figure equal to its timing report (144 items, 31 s to 33 s a
folder).

The equivalence checker's own proofs (``make equiv-eco equiv-metal``) ran on
this build folder after the pass, at 03:18: ECO step 1 against the RTL
with patch 01, step 2 against the RTL with patches 01 and 02, and the metal
step against the RTL with all three patches, each EQUIVALENT with
``scan_en`` held at 0 and the partitions and SRAMs compared at their pins.
Sign-off's own equivalence check passed in ``signoff-38`` and ``signoff-39``.

The release pass
----------------

Run ``release-2`` is ``make signoff SIGNOFF_ARGS=--release`` of the same
commit 37de8f1, started at 02:47 in a second checkout on an empty build
folder at the pinned 4 threads (the hand-off of ``record-4`` was still running
on the first folder). It ran through without a stop and ended with exit
status 0 after 2 h 30 min. Every sign-off ran at the release bars and
compared its main figures with runs/signoff.csv (the record check), and
passed:

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      fxdm_member     fxdm_demux      fxdm_top        ``eco``         ``metal``
==========================  ==============  ==============  ==============  ==============  ==============
Run                         signoff-40      signoff-41      signoff-42      signoff-43      signoff-44
Verdict (--release)         SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed               30              30              31              32              32
Record items equal          16 of 16        16 of 16        17 of 17        18 of 18        17 of 17
Setup at SS                 +28.8 ps        +10.1 ps        +67.1 ps        +71.2 ps        +72.0 ps
Hold at FF                  +12.5 ps        +12.2 ps        +12.0 ps        +11.9 ps        +11.9 ps
Bench, all runs             17.9 s          24.8 s          26.9 s          31.7 s          38.7 s
==========================  ==============  ==============  ==============  ==============  ==============

The routed DEFs and netlists of every level and revision are byte for byte
those of ``record-4``; the GDS files differ in some bytes, among them the
library header where GDSII keeps its dates, and were not compared further. The
own checks on all three revisions passed again, with their fault cases
(``release-2-checks``), and ``check-handoff`` found every figure of the three
hand-off folders equal to its reports (``handoff-4``: 144 items, 23 s to 26 s a folder); every file of the
folders but the GDS has the checksum of its ``handoff-3`` copy.

The bench time of the ``metal`` revision, 38.7 s here and 36.7 s in
``record-4`` with the machine running that sign-off alone both times, is under
the 40 s bar with little margin; the README lists it as open.
