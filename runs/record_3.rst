Run record-3: release 1.1 recorded from an empty build folder
=============================================================

Run ``record-3`` is ``make signoff SIGNOFF_ARGS=--record`` of commit
0f6315b, started on an empty build folder at the pinned 4 threads. It built
the member, the demux and the base top with their spare groups, the two ECO
steps of the ``eco`` revision on the base's routed database and the metal
step of the ``metal`` revision on the ``eco`` revision's, and signed off with
``--record`` the member (``signoff-29``), the demux (``signoff-30``), the base
top (``signoff-31``) and the ``eco`` revision (``signoff-32``): SIGNOFF PASS
at each, in 1 h 34 min from the start. It stopped at the ``metal`` revision
(``signoff-33``, 5,621 s from the start):

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/metal/fxdm_top/synth.v
   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's files: there is no file build/metal/rtl/fxdm_top_revision.sv

The metal step reads its mapping table, not the RTL tree or the reference
netlist, so building its layout had built neither, and the sign-off target
asked only for the layout. In the working build folders both existed from
earlier runs. The sign-off target now asks for both (6076f65). The
``metal`` revision was then signed off on the same build folder
(``signoff-34``, SIGNOFF PASS with recorded figures), and the project's own checks ran there (every check and fault case passed on all three revisions).
The figures of the README's targets table come from these runs.

Runs before it
--------------

Run ``record-2`` (commit 1acc4b8) was the first such pass. The member
(``signoff-26``) and the demux (``signoff-27``) passed, and the base top
(``signoff-28``) stopped on one check:

.. code-block:: text

   ERROR rebuilt      1 of 2 items passed, 0 s
           error run: rebuilt.built: there is no file build/fxdm_top/views/fxdm_top_spares.txt

The spare table of a level is written by the session that writes its
abstract view, and the top's sign-off asked only for its GDS and pin table.
The partitions had passed because their hand-off targets build their views.
Each spare table is now a make target of its own and a prerequisite of the
level's sign-off and of the hand-off (0f6315b), and the pass started again on
a new empty folder. The layouts repeat exactly, so ``record-3`` gave the
member, demux and base top the figures of ``record-2``.

Two pre-checks on the working build decided fixes before that. The metal
revision's first sign-off (``signoff-23``) failed one clock pin:

.. code-block:: text

   fail slew/func/TT: 81.178 ps (at most 60), u_alarm_counters.mux_alarm[7]$_DFF_P_/CLK; 1 of 798 pins over

The flop that ECO step 1 adds for ``mux_alarm[7]`` had joined a clock leaf
135 um away, because the leaf beside it has wires on the held layers M6 and
M7, which the stage had treated as out of reach. A held leaf now counts as
100 um further away (c86759b). The flop then joins the leaf 6 um away, and
the ECO revision's hold at FF rose from +6.7 ps to +11.8 ps in the stage's
own timing (``eco-fix-1``). The demux pre-check (``signoff-24``) showed the
cost of its spare groups, setup +10.1 ps against +32.1 ps in release 1.0.

Results
-------

==========================  ==============  ==============  ==============  ==============  ==============
Figure                      fxdm_member     fxdm_demux      fxdm_top        ``eco``         ``metal``
==========================  ==============  ==============  ==============  ==============  ==============
Run                         signoff-29      signoff-30      signoff-31      signoff-32      signoff-34
Verdict                     SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at SS                 +28.8 ps        +10.1 ps        +67.1 ps        +71.2 ps        +72.0 ps
Hold at FF                  +12.5 ps        +12.2 ps        +12.0 ps        +11.9 ps        +11.9 ps
Static IR drop              0.46%           0.33%           0.85%           0.85%           0.85%
Power (TT, workload)        38.1 mW         27.1 mW         183.1 mW        182.9 mW        182.9 mW
Mutants, all / control      27/30, 20/20    30/30, 20/20    29/30, 19/20    29/30, 19/20    29/30, 19/20
Coverage, lines/branches    100%, 100%      100%, 100%      99.5%, 99.1%    99.5%, 99.1%    99.5%, 99.1%
Bench, all runs             27.0 s          29.7 s          29.9 s          31.0 s          31.1 s
Spare cells                 154             168             252 + 16 ties   all free        25 used
==========================  ==============  ==============  ==============  ==============  ==============

Release 1.0 (``record-1``) read setup +45.8, +32.1 and +99.2 ps at the three
levels. The spare groups cost the member 17 ps, the demux 22 ps and the top
32 ps of setup slack, and every level still meets timing. The bench times are
sign-off's own simulation time in each whole run, with the machine running
that pass alone.

The ECO steps on the new base: step 1 added 55 cells and removed 10, step 2
added 168 and removed 68, none moved or resized, 406 and 740 nets rerouted,
no router violation, and each step is EQUIVALENT to its RTL. Sign-off's
frozen check counts 218 cells added and 74 removed against the base. The metal
step used 25 spares (21 gates and 4 flops), touched 53 nets and rerouted 51,
with no router violation, and added, removed, resized and moved no cell. Its
paths through the spares have +196.9 ps of setup at SS and +17.8 ps of hold
at FF.

The hand-off folders of the three revisions were built on this build folder
and each was timed from its own files (``make handoff check-handoff``, run
``handoff-2``): 62 files each, and every figure of every level, mode and
corner equal to its timing report (144 items, 42 s to 63 s a folder).

The project's own checks ran on the same folder after the sign-offs. On the
base revision: the scan flush of all eight chains (20,785 flops), the
four-state reset, flat timing with no negative slack at SS and FF in both
modes, and every layout target (SLVT share 2.3%, 0.0% and 6.3%; start
utilization 54.34% and 46.48% with spares, 53.91% and 46.19% without). On
``eco`` and ``metal``: the scan flush through every chain (20,800 flops, the
spare flops among them), the four-state reset, flat timing with no negative
slack, the layout targets (SLVT 6.3%) and the supply grid equal to the base,
with the fault cases of both (the metal-only check rejected a moved cell and a
lost held wire).

Not run: the release pass (``--release``) of these layouts, and one
recording pass that runs through without a stop from an empty folder.
