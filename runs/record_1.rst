Run record-1: clean rebuild and sign-off of both revisions
=========================================================

Run ``record-1`` rebuilt every level of both revisions from an empty build
folder with the flow of commit 93bafcc, on a new machine at 4 threads, and
signed each level off with ``--record``. It is the first layout with the
closure changes: the flow's timing read as sign-off reads it (design review
R14), the register core in its own region with room for the ECOs (R13), and
views taken from routed databases only (R16). The figures of the README's
targets table come from this run.

Course of the run
-----------------

``make signoff`` at the release bars with ``--record`` stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release therefore takes two passes, now ``make release``: the first records
the figures, the second compares with them. The recording pass then ran with
``SIGNOFF_ARGS=--record`` and stopped twice. Each fix left the layouts as
built, so the pass went on from the level that had failed, on the same build
folder, with the same make targets.

* The demux (``signoff-14``) failed its power and IR checks. The testbench's
  second demux, which only the ``regs`` run clocks, was declared after the
  top, and the power check took the activity of that idle copy:

  .. code-block:: text

     FAIL  power        2 of 3 items passed, 408 s
             fail period: no clock of the mode func runs in the workload test=workload
     ERROR ir           0 of 1 items passed, 408 s

  With the copy declared ahead of the top (8db8d90) the demux passed
  (``signoff-15``) with 26.9 mW, against 26.8 mW before the second copy
  existed.

* The ECO revision (``signoff-17``) failed electrical on 30 pins of one scan
  enable net, which took new flops in step 2: 0.3247 ns against 0.32 ns. The
  ECO stage had repaired slews only on estimated wires and with no margin.
  With the base's margin of 20% (e33b384) sign-off still read 0.3225 ns, so the
  stage now repairs slews once more on the extracted wires (8b8279d; ``signoff-18``).

Results
-------

=======================  ==============  ==============  ==============  ==============
Figure                   fxdm_member     fxdm_demux      fxdm_top        fxdm_top, ECO
=======================  ==============  ==============  ==============  ==============
Run                      signoff-13      signoff-15      signoff-16      signoff-18
Verdict                  SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup at SS              +45.8 ps        +32.1 ps        +99.2 ps        +102.7 ps
Hold at FF               +11.3 ps        +11.9 ps        +13.5 ps        +11.9 ps
Flow's final setup/hold  +32.2/+13.8 ps  +30.4/+12.9 ps  +97.7/+13.2 ps  +93.6/+13.5 ps
Static IR drop           0.50%           0.33%           0.85%           0.85%
Power (TT, workload)     38.1 mW         26.9 mW         183.1 mW        182.6 mW
Mutants, all / control   27/30, 19/20    30/30, 20/20    29/30, 19/20    29/30, 19/20
Coverage, lines/branch   100%, 100%      100%, 100%      99.5%, 99.1%    99.5%, 99.1%
Cells placed             19,288          24,796          12,848          12,982
Bench, all runs          20.3 s          20.0 s          25.8 s          31.6 s
=======================  ==============  ==============  ==============  ==============

The flow now reads the top within 1.5 ps of sign-off for setup and 0.3 ps for
hold, and the demux within 2 ps. The member's flow reads setup 13.6 ps below
sign-off, the heavier extraction of the router that runs/timing_correlation.rst
describes, and hold 2.5 ps above it. The routing stage's hold margin of 17 ps
(12 ps before) added hold buffers: the demux has 24,796 cells against 21,985 in
signoff-8, the member 19,288 against 18,440, and hold at FF rose from 9.9 and
10.5 ps to 11.9 and 11.3 ps. The whole design has 114,796 placed cells
(four members, the demux and the top's 12,848).

The project's own checks passed on the base revision: the scan flush of all
eight chains (20,637 flops), the four-state reset, flat timing with no
negative slack at SS and FF in both modes, and every layout target (SLVT
share 5.1%, 0.0% and 6.9%, channels 10.152 and 10.260 um). On the ECO
revision the scan flush passed through every chain of both steps (20,640 and
20,652 flops; the new flops sit on chains 5 and 6), the four-state reset passed
on its RTL, flat timing of the hierarchy with the ECO top showed no negative
slack at SS and FF in both modes, the layout targets held (SLVT share 6.8%),
and the supply grid equalled the base's (VDD 51,775 and VSS 52,501 special
shapes). The hand-off folders of both revisions were built (38 files each,
with a manifest of their checksums).

What was not run
----------------

The release bars (``--release``) were not run in this pass. A second pass on
the same build folder ran them afterwards (``signoff-19`` to ``signoff-22``):
every level of both revisions passed, with every figure equal to the
recorded one. The member's recording run used the testbench before 8db8d90,
which only moved the second demux's declaration; its release run used the
testbench after it. No single uninterrupted ``make signoff`` from an empty
folder has run since the two fixes.
