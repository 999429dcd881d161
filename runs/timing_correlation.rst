Timing of the flow against sign-off
===================================

On the base layouts (rebuilt at commit c86682b, with the figures of
``top-6``, ``signoff-7``, ``signoff-8`` and ``signoff-10``) the flow's final
report of the top gave +4.4 ps of setup at SS and sign-off +60.1 ps. We timed
each level both ways on the same database: sign-off's timing group alone
(``signoff run ... --only timing``) and the flow's final stage, and for the
top also the router's timer with sign-off's own parasitics read in. The worst
paths were then split by kind (into the level, out of it, inside it) at SS
and FF.

Output delays against a reference pin
-------------------------------------

The 56 ps sat on the client outputs alone, the worst of them the same path
in both reports, with the same data arrival (636.7 ps). Only the capture
differs:

.. code-block:: text

   flow, final stage, SS
     335.12 1295.12   clock network delay (propagated)
       0.00 1266.12   clock reconvergence pessimism
            1266.12 ^ u_alarm_counters.count[140]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -625.00  641.12   output external delay
               4.40   slack (MET)

   sign-off, SS
     1.3505 ^ u_alarm_counters.count[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0000    1.3215   clock reconvergence pessimism
    -0.6250    0.6965   output external delay
               0.0603   slack (MET)

The port budgets count from a reference pin, the register nearest the mean
clock arrival. Sign-off's timer takes that pin's late arrival for an output's
setup check and its early one for the hold check, with no credit for clock
path shared with the launching register. The router's timer does the
opposite: the early arrival for setup (335.12 ps at ``count[140]`` above,
whose late arrival is near 386 ps), the late one for hold, and credit for the
shared path. With the 5% derates on a 360 ps tree, that costs each client
output of the top about 51 ps of setup at SS, less at FF, and the top's
outputs 7 to 15 ps of hold. The partitions lose as much on their outputs
(demux 35 ps, member 51 ps at SS), where other paths hid it.

Derates, uncertainty, propagated clocks, drivers, loads and the partitions'
views are read alike by both: the data arrival above is the same, and on the
member the router's timer with sign-off's parasitics comes within 0.6 ps of
sign-off. The port budgets of the configuration agree with the SDC, whose
check passes in every run below.

Reference pin and extraction
----------------------------

The final stage read the constraints before the extraction, and the routing
stage before any wire estimate, so the reference pin was chosen on ideal
wires. It was ``count[140]`` in the flow and ``count[133]`` in sign-off at the
top, and on the member the inputs came out 9 ps earlier than in sign-off
(``rd_advance``, 3.6 ps optimistic).

The router's extraction differs from sign-off's too. Over the member its
total capacitance is 8.2% higher (18% on nets under 0.5 fF, 3 to 6% on nets
over 10 fF), and with sign-off's parasitics read in, the router's timer gives
the member +46.7 ps against sign-off's +47.3 ps, where it gives +33.9 ps on
its own. At the top, 8% of the nets over 3 fF read at least 3% lower than in
sign-off, mostly long wires in the channels and the clock tree, so the
``scan_in[3]`` path into member 3 reads 11.6 ps better in the flow.

Fix
---

Each layout stage after the tree now reads the constraints once the wires
have an estimate, and the final stage reads them after the extraction and
reads the parasitics again, as sign-off does. The flow then moves every
output delay that counts from a reference pin by that pin's spread between
early and late arrival, less the spread at the last clock pin that it shares
with the port's launching registers (``match_output_references`` in the
flow's common procedures). The final stage reports each corner with its own
amounts. The clock tree and routing stages repair with the smaller amount of
the two corners, so they stay on the pessimistic side at SS. A port whose
launch cannot be traced keeps its delays, and an output delay in a form that
the flow cannot read stops the stage, which the planted fault of the stage
checks shows. The extraction is left as it is.

Results
-------

Run ``correl-1`` is the new final stage alone on the base layouts, so the
sign-off figures stay those of ``signoff-7``, ``-8`` and ``-10``. Run
``correl-2`` rebuilt every level from its floorplan with the changed stages
and was timed by sign-off's timing group. Setup at SS and hold at FF, in ps:

==========  =========  ============  ============  ===========  ===========  ============
Level       Layout     Flow before   Flow after    Sign-off     Flow after   Sign-off
                       setup         setup         setup        hold         hold
==========  =========  ============  ============  ===========  ===========  ============
top         base       +4.4          +55.7         +60.1        +9.5         +9.5
member      base       +33.9         +33.9         +47.3        +11.6        +10.5
demux       base       +22.6         +22.7         +21.4        +10.4        +9.9
top         correl-2                 +58.9         +67.4        +9.7         +9.7
member      correl-2                 +42.1         +56.0        +6.1         +3.9
demux       correl-2                 +27.5         +29.3        +6.5         +7.3
==========  =========  ============  ============  ===========  ===========  ============

The flow's hold before the fix equalled its hold after it at each level of
the base layouts, since the worst hold paths are inside the levels. By kind,
the top's outputs now read +55.7 ps against +60.0 ps at SS and +42.8 ps
against +43.4 ps of hold at FF, the demux's outputs +52.1 against +59.5 and
the member's +98.4 against +104.1. The member's worst setup (+33.9 and
+42.1 ps) is a register path whose wires the router's extraction reads
heavier, and in ``correl-2`` a path from ``scan_en`` that the flow times with
the functional budget and sign-off only in the shift mode. The flow is still
optimistic on the top's ``scan_in[3]`` path, by 11.6 ps on the base layout
and 7.6 ps in ``correl-2``, through the extraction, and by up to 3.7 ps on
the member's input hold at SS. In sign-off the first has 90 ps of setup or
more, the second 23 ps of hold.

With the outputs no longer read as failing, ``correl-2`` needed fewer repair
cells: the top 10,625 cells against 11,800, the demux 20,736 against 21,985
(6,869 against 6,939 um2), the member 18,358 against 18,440.

Open
----

* The extraction. It leaves 9 to 14 ps of pessimism on the member's
  register paths and the optimism on the top's long wires. In trial sessions
  the router's older extraction versions and its option that grounds the
  partitions' obstructions moved the totals (8.2% to 5.9% over the member)
  but not the gap between short and long nets. Neither is in the flow, and a
  parasitics step with sign-off's extractor was not tried.
* Hold at FF in ``correl-2`` fell to 3.9 ps on the member (``scan_in[0]`` to
  ``u_overhead.in_data[70]``) and to 7.3 ps on the demux, where the base had
  10.5 and 9.9 ps. Both pass, and the flow reads them within 2.2 ps. The
  routing stage now takes the same reference pin as the final stage (4.7 ps
  later at FF than the pin it took on ideal wires), so its hold margin of
  12 ps no longer carries that hidden extra on inputs.
* ``correl-2`` was timed only by sign-off's timing group, not by a whole
  sign-off run, and the top's GDS of that run holds the rebuilt partitions.

Release build
-------------

The routing stage's hold margin was raised from 12 to 17 ps before run
``record-1``, to take on openly the 5 ps that the earlier reference pin had
given inputs. On that build (commit 93bafcc) the flow and sign-off read, in ps:

==========  ============  ============  ===========  ===========
Level       Flow setup    Sign-off      Flow hold    Sign-off
                          setup                      hold
==========  ============  ============  ===========  ===========
top         +97.7         +99.2         +13.2        +13.5
member      +32.2         +45.8         +13.8        +11.3
demux       +30.4         +32.1         +12.9        +11.9
==========  ============  ============  ===========  ===========

The sign-off figures are those of ``signoff-16``, ``signoff-13`` and
``signoff-15``. The member's setup still reads 13.6 ps low in the flow (the
extraction), and hold reads up to 2.5 ps high at the partitions. The higher
margin cost hold buffers: the demux has 24,796 cells and the member 19,288,
against 21,985 and 18,440 in the base of signoff-8 and signoff-7.
