Run record-5: release 2.0 from an empty build folder
=====================================================

Run ``record-5`` is ``make signoff SIGNOFF_ARGS=--record`` of commit
a694288, started at 12:37 on an empty build folder of a new machine (15
cores, Debian 13) at the pinned 4 threads. It was stopped at 18:20, 5 h 43 min later, in the deep top's sign-off, at
the end of the time that this work had, so it did not run through. In that one run it:

- built the member, the demux and the deep member side by side to GDS with
  their hand-off views, then the base top and the deep top side by side, the
  two ECO steps of the ``eco`` revision and the metal step of the ``metal``
  revision, each to GDS;
- signed off with ``--record``, one at a time, the member (``signoff-52``),
  the demux (``signoff-53``), the deep member (``signoff-54``), the base top
  (``signoff-55``), the ``eco`` revision (``signoff-56``), the ``metal``
  revision (``signoff-57``) and the deep top (``signoff-58``);
- had not reached the project's own checks, the release hash check or the
  hand-off folders when it was stopped.

The own checks, the release hash check and the deep hand-off ran on the same
build beside the deep top's sign-off, by make with work folders of their
own, so that they shared no file with the pass:

- ``make check-release-hashes``: 10 of 10 files of release 1.1's
  three revisions equal to the committed table;
- ``record-5-checks``, ``make -k checks checks-eco checks-metal
  check-eco-fault check-metal-fault checks-deep`` and a second ``make -k
  checks-deep``: the base's scan flush, reset, flat timing at SS and FF in
  both modes and layout targets passed; the derivative's scan flush of both
  levels, reset, flat timing (no negative slack at SS and FF in both modes,
  ``rx`` hold +54.4 ps at FF, each member's registers within 7.2 ps of the
  top's mean) and layout targets passed, but for the deep top's IR drop,
  which has no sign-off figure yet; the ECO and metal checks had not
  finished when the pass was stopped;
- ``handoff-5``, ``make handoff-deep check-handoff-deep`` into a folder of
  its own: 62 files, and 48 figures of the deep folder's timing reports
  equal to those timed from the folder's own files.

Sign-off wrote the same figures to runs/signoff.csv as the runs before it,
but for the ``metal`` revision's power, 182.6 mW against 182.9 mW, which
moved with the bench's workload after record-4, as the ``eco`` revision's
had in ``signoff-51``.

Results
-------

==========================  ==============  ==============  ================  ==============  ==============  ==============  ================
Figure                      fxdm_member     fxdm_demux      fxdm_member_deep  fxdm_top        ``eco``         ``metal``       fxdm_top_deep
==========================  ==============  ==============  ================  ==============  ==============  ==============  ================
Run                         signoff-52      signoff-53      signoff-54        signoff-55      signoff-56      signoff-57      signoff-58
Verdict                     SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    not reached
Checks passed               29              29              29                30              31              31              23 (stopped)
Setup at SS                 +28.8 ps        +10.1 ps        +36.4 ps          +67.1 ps        +71.2 ps        +72.0 ps        passed
Hold at FF                  +12.5 ps        +12.2 ps        +11.3 ps          +12.0 ps        +11.9 ps        +11.9 ps        passed
Static IR drop              0.46%           0.33%           0.51%             0.85%           0.85%           0.85%           1.58%
Power (TT, workload)        38.1 mW         27.1 mW         70.6 mW           183.1 mW        182.6 mW        182.6 mW        not reported
Mutants, all / control      27/30, 20/20    30/30, 20/20    27/30, 19/20      29/30, 19/20    29/30, 19/20    29/30, 19/20    28/30, 18/20
Coverage, lines/branches    100%, 100%      100%, 100%      100%, 100%        99.5%, 99.1%    99.5%, 99.1%    99.5%, 99.1%    passed
Bench, all runs             49.6 s          46.2 s          48.5 s            44.9 s          42.1 s          43.5 s          47 s
Placed cells                19,433          25,572          21,271            13,394          13,539          13,539          12,900
Sign-off run time           32 min          18 min          24 min            35 min          39 min          32 min          over 2 h
==========================  ==============  ==============  ================  ==============  ==============  ==============  ================

Every figure of release 1.1's levels equals ``record-4``'s, but the bench
times and the ECO revisions' power. The deep member's equal ``signoff-49``'s, from the build of
the previous machine.

The bench times are sign-off's own simulation time in each whole run, and
are 42 to 50 s on this machine against 22.7 to 36.7 s in ``record-4``. The
machine is slower for one simulation: the base bench's errors run, which the
demux's sign-off runs, took 26.0 s alone on it after the demux's sign-off,
against 20.3 s with other jobs beside it on the previous machine (run
``bench-time``). CI (run
``ci-7``) ran beside the member's sign-off, whose bench took 49.6 s; the
others ran with no job beside them but their own sign-off's checks. Every
level is over the 40 s that sign-off advises, and far over the 32 s asked of
release 2.0, which stays open.

Mutants that survive in the deep member are the release member's three in
the all set (the inverted clock on repack slot 6's gate, the rank bit, the
lost reset term of lock B's select) and, in the control set, mutant 99, a
lost reset term of the packer's half flag, which the release member's errors
run catches. That one was not analysed and has no better test yet.

The deep top's sign-off took far longer than the base top's: its grid
check alone took 63 minutes (16 for the base top) and its slack check
finished at 7,004 s, so the whole run needs over two hours on this machine.
Its mutants survivors are the base top's two (a reader's offer that ignores
a stopped delivery, a lost reset term of a reader's ``output_valid``) and
two in the deep pointers' reload compare against 10'h3FF (bits 9 and 5 of
the constant), which the bench does not reach. Those two were not analysed
and have no better test yet.

The slack figures of the deep top come from ``signoff-slack-deep-top-2``,
sign-off's slack and electrical checks on the same layout (the routed DEF
has the same checksum): setup +19.4 ps at SS and hold +13.7 ps at FF.
