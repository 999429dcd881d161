ECO and metal revisions
=======================

The ECO revision of ``fxdm_top`` (``eco``) adds two changes to the top's own
logic after netlist freeze: an agreement check on the calendar switch, and a
headroom flag for each member's deskew buffer. The metal revision (``metal``)
adds a third change to ``eco``, a CRC seen flag per member, in metal only. All
three revisions are delivered. The partitions, the top's ports, its clock tree
and its power grid stay as in the base revision, and the changes are made on
routed databases: ``eco`` on the base's, ``metal`` on the ``eco`` revision's.
The RTL of a revision is ``rtl/`` with the patches in ``eco/`` applied in
order, the first two for ``eco`` and all three for ``metal``, which
``eco/apply.sh`` writes into a build folder. Ports and registers of the base
revision are in :doc:`interface`.

Calendar switch agreement
-------------------------

In the base revision the calendar controller follows the reference instance
alone. Once a switch is armed and acknowledged, a change of the reference's C
to the target moves ``cal_next``, and an instance that switches a frame early
or late goes unnoticed. In the ECO revision the switch takes effect only when
every instance shows the new calendar at the same boundary.

Each instance holds the C of its last good OH block 1. While the group is
aligned, the OH blocks 1 of one OH frame reach the top within about
``DESKEW_DEPTH`` (504 cycles) of each other, and OH frames are 109,125 cycles
apart. So from the latest instance's OH block 1 until the earliest instance's
next one, the eight values held all belong to one OH frame. We take a boundary
to be one OH frame of the group, and judge it at two points:

* **Switch.** While a switch is armed and acknowledged (``CAL_CTRL.CA_SENT``
  equal to ``TARGET``), a change of any instance's C that leaves all eight
  instances on the target, each in Lock for two cycles or more, moves
  ``cal_next`` to the target and ends the armed state. That change is the OH
  block 1 of the last instance to reach the boundary.
* **Check.** When the group's first advance of an OH frame (``grp_advance``
  with ``grp_frame``) passes the top, the eight C must be equal, or the
  agreement alarm sets. This is the cycle in which the demux takes
  ``cal_next``, and by then every instance has delivered its C for the frame.

A switch that meets disagreement is not dropped. It stays armed, the calendar
holds, and the switch completes in the first later frame in which a change of C
leaves all eight on the target, or an alignment start loads the target into
``cal_next``. Software abandons it by writing ``CAL_CTRL.ARM`` = 0, after
which agreement on the other calendar no longer moves ``cal_next``. Writing
ARM = 0 leaves ``mux_ca`` as it is, so software disarms only while CA_SENT
differs from TARGET. While armed, both tables refuse accesses as in the base
revision.

For example, take instance 5 one frame late on a switch to calendar B. In frame
F the other seven show B and instance 5 still shows A, so ``cal_next`` stays at
A, the switch stays armed, and the alarm sets at the first group of F. In frame
F + 1 the OH block 1 of instance 5 brings the eighth B, ``cal_next`` becomes B,
and the demux takes B at the first group of F + 1.

=================================================  =======================  ===========================
Case                                               ``cal_next``             Alarm
=================================================  =======================  ===========================
All eight change to the target in one OH frame,    target, at the last      none
armed and acknowledged                             instance's OH block 1
Some instances change, the rest in a later frame   holds until the frame    agreement, once per frame
                                                   of the last change       that disagrees
One instance never follows                         holds                    agreement at every frame
All eight change before the acknowledge, or with   holds                    unexpected change of C, as
nothing armed                                                               in the base revision
C of one instance wrong for one frame              holds                    agreement, and unexpected
                                                                            change if it is the reference
ARM written 0 while the instances disagree         holds from then on       agreement while they differ
=================================================  =======================  ===========================

The unexpected calendar alarm (``mux_alarm[6]`` and ``CAL_COUNT``) still judges
the reference's C alone. At the start of alignment ``cal_next`` still loads the
reference's C, and the check at the first group raises the alarm if the other
instances differ. While the group is not aligned no frame advance comes, and
only the check waits. The switch follows the same rule as when aligned.

The agreement alarm is sticky. It is ``ECO_ALARM.CAL_DISAGREE``, stays set
until software writes 1 to that bit, and shows as a level on ``mux_alarm[7]``
one cycle later. An alarm in the cycle of a clear wins.

``cal_next`` moves in the cycle after the last C reaches the top's capture
registers, as it does for the reference's C in the base revision. In the
testbench's workload run, ``cal_next`` changed 6 cycles before the demux took
it, against 7 in the base revision, where the reference was not the last
instance. The demux needs ``cal_next`` stable for two cycles, so any logic added
to this path must leave at least two.

Deskew headroom flags
---------------------

The top registers each member's ``fill`` on arrival and shows it in ``FILL01``
and ``FILL23``. The flags use this same value. The headroom of member *m* is
256 words less its fill, the words its buffer can still take before one is
dropped. The flag of member *m* sets when its headroom is at most
``HEADROOM_THRESHOLD``, that is when fill + THRESHOLD >= 256, and stays set until
software writes 1 to it. Fill reads 0 while the readers are stopped, so the
flags set only while the group runs.

With 504 cycles of skew the fill peaks at 253 words (:doc:`specification`,
Deskew depth), so a threshold of 3 flags a group at the full deskew depth and a
threshold of 2 or less does not. The reset value 0 flags only a full buffer, one
word before an overflow. A threshold of 16 sets a member's flag once its fill
reaches 240 words.

CRC seen flags (metal revision)
-------------------------------

The third change is made once the base layers are on masks, so it uses only
the spare cells that the base carries and new metal. It leaves the ports
alone. Each member *m* gets a sticky flag, ``ECO_ALARM.CRC_SEEN`` bit 8 + *m*,
that sets on an OH CRC error of either of its instances (instance 2m or
2m + 1, the events that ``CRC_COUNT`` counts and ``mux_alarm[2]`` pulses for).
Software clears a flag by writing 1 to it. An error in the cycle of a clear
wins, and a core reset clears all four. Software that sees the counters only
every few seconds can so tell which member had errors since it last looked,
without reading eight counters.

The errors come from the top's capture registers, one cycle after the
partitions report them, and the flag sets in the next cycle. ``mux_alarm``
keeps its one-cycle pulses in every revision, so a mux sees the same pins in
all three.

Revision number
---------------

``CONFIG.REVISION`` (bits 31:24) tells the revisions apart: 0 in ``base``, 1
in ``eco`` and 2 in ``metal``. Each bit comes from a tie-high or a tie-low
cell of its own, both placed beside the register read logic, so any revision
can change the number by moving one wire a bit.

Registers
---------

In the base revision both registers read 0 and ignore writes, and
``mux_alarm[7]`` is 0. ``CRC_SEEN`` reads 0 in ``base`` and ``eco``. Reserved bits read 0 and ignore writes. In ``ECO_ALARM``
a 1 written to a bit clears it and a 0 leaves it.

=======  ==================  ====  =====  ===================================
Address  Register            Type  Reset  Fields
=======  ==================  ====  =====  ===================================
0xF80    HEADROOM_THRESHOLD  RW    0      [7:0] THRESHOLD
0xF84    ECO_ALARM           W1C   0      [0] CAL_DISAGREE, [7:4] HEADROOM,
                                         [11:8] CRC_SEEN (metal)
=======  ==================  ====  =====  ===================================

============  ==================================================================
Field         Meaning
============  ==================================================================
THRESHOLD     headroom in words at which a member's flag sets
CAL_DISAGREE  the eight C differed at the first group of an OH frame, shown on
              ``mux_alarm[7]``
HEADROOM      bit 4 + *m* is the flag of member *m*
CRC_SEEN      bit 8 + *m* is set by an OH CRC error on instance 2m or 2m + 1
============  ==================================================================

Implementation
--------------

Both changes sit in the top's own logic, in the register core: the register
file, calendar controller, alarm counters and capture registers, which the
base floorplan places in a region west of the demux's south-west corner,
filled to about 30% so that the changes find room beside their cones. No
signal of the top crosses that region on M6 or M7.

==================  =====================================================  ===========================
Unit                Change                                                 New registers
==================  =====================================================  ===========================
u_calendar          agreement of the eight C on the switch, and the check  ``disagreement_pulse``
                    at the first group of a frame
u_register_file     decode of 0xF80 and 0xF84, sticky bits, threshold,     ``agreement_alarm``,
                    comparators and read data                              ``headroom_threshold`` (8),
                                                                           ``headroom_flag`` (4)
u_alarm_counters    pin register of ``mux_alarm[7]``, a tie cell in the    ``mux_alarm[7]``
                    base revision
==================  =====================================================  ===========================

The new registers have synchronous resets, run on the ungated ``core_clk``, and
join existing leaves of the clock tree and existing scan chains. No clock gate
is added, so the threshold loads through a mux. ``HEADROOM_THRESHOLD`` and
``ECO_ALARM`` decode from the held access address rather than from select
registers, so that each change adds no more registers than its function needs.

Synthesis of the top alone gives these figures:

======  ==========================  =========  =====================  ==========================
Change  Requirement                 Registers  Cells of the top       Gates feeding the new
                                                                      registers, and added to
                                                                      others
======  ==========================  =========  =====================  ==========================
ECO 1   about 60 gates and 3 flops  3          2,699 to 2,720 (+21)   30, and 13 on the switch
                                                                      and the read data
ECO 2   about 120 gates and         12         2,720 to 2,822 (+102)  84, and 32 on the read data
        12 flops
======  ==========================  =========  =====================  ==========================

Resynthesis also reshapes logic that the change does not touch, so the cells of
the whole top are a guide only. Every path into a new or changed register has
over 300 ps of slack at the slow corner before layout. The requirement allows
each change to add at most 300 cells and to move at most 1% of the top's cells.

Layout in two steps
-------------------

The two changes are laid out one after the other, so that each is measured
alone. Step 1 makes the calendar agreement on the base revision's routed
database, and step 2 adds the headroom flags on the database that step 1
leaves. Each step synthesizes its own RTL tree (``rtl/`` with the patches
applied so far), compares its cones with those of the database it starts
from, and writes a database, a netlist and parasitics of its own. Step 2's
results are the ECO revision.

====  ========================  ===============================  ==========================
Step  RTL                       Starts from                      Results in
====  ========================  ===============================  ==========================
1     calendar agreement        ``build/fxdm_top/final.odb``     ``build/eco/step1/fxdm_top``
2     both changes              step 1's ``final.odb``           ``build/eco/fxdm_top``
====  ========================  ===============================  ==========================

In each step the new cells are placed with every other cell locked, away from
the landings of frozen wires and from under the M7 strap pairs. The changed
nets, and the nets whose low wires cross a new cell, are routed while every
other net is held as it is. Repairs may change only the new cells and the
changed nets. Where the router leaves violations, the nets at the markers and
their neighbours within 1 um are routed again. If that still leaves some, a
pin there has lost its access, so every net with a pin within 3 um of a marker
is routed again as well, and the global routing capacity around the markers
is halved so that nets that only pass go around them.

A step stops when violations remain, when it adds more than 300 cells, when
it moves more than 1% of the top's cells, or when it moves, resizes or removes
a partition or a tap. It writes its figures to ``reports/eco_step.txt`` and
its row of the runs table to ``reports/runs_row.csv``. Cells are counted
without fill, and a net counts as rerouted when any of its wires or vias
differs from the start. Run ``record-1`` (steps ``record-1-step1`` and
``record-1-step2``, commit 8b8279d) gave:

========================================  =========  ===========
Figure                                    Step 1     Step 2
========================================  =========  ===========
Cells added (flops among them)            53 (3)     166 (12)
Cells removed                             12         73
Cells resized                             0          0
Cells moved                               0          0
Nets rerouted                             338        729
Nets removed                              11         73
Router violations                         0          0
Setup slack at SS, ``func``               100.5 ps   93.6 ps
Hold slack at FF, ``func``                14.0 ps    13.5 ps
========================================  =========  ===========

The slacks are the stage's own, on its extracted parasitics, read as the base's
final stage reads them (+97.7 ps and +13.2 ps on the base). Step 2 removes
cells that step 1 added as well as cells of the base. Slews are repaired on
the estimated wires with the base's margin of 20%, and once more on the
extracted wires: the scan enable net that takes the new flops of step 2 read
0.3247 ns in sign-off against its limit of 0.32 ns when the stage repaired on
the estimate alone (run ``signoff-17``). On the base of signoff-10, before the
register core had its own region, step 2 needed both retries of the router
(run ``eco-2``).

Sign-off and verification
-------------------------

The ECO revision is signed off as ``fxdm_top-eco`` under the same limits as the
base revision. Its frozen table compares the final layout with the base
revision's routed database. Ports, pins, pin order, outline and placement must
be unchanged, and so must the clock tree apart from the new registers joining
its leaves. The cells that the changes replace are listed as exceptions. The
stage holds every net that it does not reroute as fixed wiring of its exact
shapes, and stops if a held net's wire on M6, V6 or M7 has moved. A net with
wires there that a change gives new pins is rerouted like any changed net
(in run ``eco-2``, two nets of the base and one of step 1 in step 2). Rerouted
nets may take any free track up to M7 outside the register core, so the
frozen table holds no wiring layer up to M7, and the supply grid check of our
own (:doc:`checks`) holds the rails, straps and vias of ``VDD`` and ``VSS`` to
the base revision's instead. Sign-off's frozen and
equivalence checks alone, on the results of run ``eco-2``, passed with 196
cells added, 39 removed, none resized or moved, and 1,203 nets rerouted
against the base.

Each step's final netlist is proved equivalent to its own RTL tree
(``make equiv-eco-step1 equiv-eco-step2``), and sign-off's equivalence covers
the last. The scan flush runs through every chain of each step
(``make check-scan-eco``), so each new flop must sit on a chain.

The testbench runs the ECO revision with the base revision's streams and must
check:

* a switch with all eight C changing within the deskew depth,
* one instance a frame late, with the alarm at the first frame and the switch
  at the second,
* one instance that never follows, then a disarm,
* ``mux_alarm[7]`` as a level that follows ``ECO_ALARM.CAL_DISAGREE`` and its
  clear,
* ``HEADROOM_THRESHOLD`` read and write, reserved bits included,
* each member's flag below, at and above the threshold, held and cleared.

On the metal revision it must also check, in the errors run:

* each member's ``CRC_SEEN`` set by an error on instance A alone and on
  instance B alone, with only that member's bit set,
* a clear by writing 1, a write of 0 that leaves the bits, an error in the
  cycle of a clear (the flag stays set) and a clear one cycle after it,
* a core reset in traffic that clears a set flag,
* ``CONFIG`` reading ``020401F8``.

In every revision the scoreboard holds ``mux_alarm[6:0]`` in every cycle to a
trace recorded from passing runs (``tb/alarm_trace.py``), one for ``base`` and
one that ``eco`` and ``metal`` share, so the third change cannot alter the mux
interface. A change to the bench's timing must record the traces again.

Note that in the ECO revision the error run's wrong C on instance 0A, for one
frame with nothing armed, also sets the agreement alarm.

Metal step
----------

The metal revision is made on the ECO revision's routed database by rewiring
spare cells. No cell is added, removed, moved or resized, so only the metal
masks change.

Spare cells
~~~~~~~~~~~

The base places groups of spare cells through the top, about half of them in
the register core region and beside the mux status registers. Every input of a
spare sits on its group's tie-low net and every output is open, except that
the spare flops are scan flops on the chains and on leaves of the core clock
tree like any other. A spare flop has ``QN`` alone, so a flag is held as its
stored value and read inverted at ``QN``.

The mapping is written in ``flow/eco/metal_map.txt``. For member *m*, with
``seen_n`` the flop's ``QN``:

=========  ==========  ==================================================================
Spare      Output      Function
=========  ==========  ==================================================================
NAND2      ``error``   ``crc_error[2m] | crc_error[2m+1]``, from the capture registers' ``QN``
AOI22      ``keep``    ``seen & !(eco_alarm_write & wdata[8+m])``
AO22       ``next``    ``reset & (error | keep)``, into the flop's ``D``
INV        ``read_n``  the inverse of ``response_rdata[8+m]``'s old input
OAI22      ``read``    ``old input | (seen & respond & eco_select)``, the register's new input
=========  ==========  ==================================================================

One NAND2 more gives ``!(respond & eco_select)`` to all four members, so the
change takes 21 gates and 4 flops. The read path enters ahead of
``response_rdata[8+m]``, where the old input net is broken. Bits 0 and 1 of
the revision number change as well: the read mux input of bit 0 moves from
its tie-high net to its tie-low net, and that of bit 1 the other way.

The nets that the table names (``reset``, ``respond``, ``eco_select``,
``eco_alarm_write``, the write data and the capture registers' outputs) are
found in the database by their function over the registers, each proved equal
by the SMT solver, and the nearest driver to the member's registers is taken.
If a net exists only in the inverse sense, a spare inverter gives it. Each
gate takes the nearest free spare of its kind to the mean place of the
member's registers. The script states the spare it chose for each gate, and
its distance from that place, in ``reports/metal_step.txt``.

The metal step
~~~~~~~~~~~~~~

``make metal-fxdm_top`` makes the change on ``build/eco/fxdm_top/final.odb``
and writes ``build/metal/fxdm_top``, in the same layout as the ECO
revision's folder. The pin changes are made inside one incremental session of
the global router, and every touched net loses its wires before the session
ends. The detailed router then routes the touched nets while every other net
is held as special wiring of its own shapes, as in the ECO stage. Where it
leaves violations, the ECO stage's retries route the touched nets again, and
the nets beside the markers with them. The
rows keep their fill, since no cell moves.

The step stops if any cell is added, removed, resized or moved, if any net
that the router did not get has other wires at the end, if the router leaves
violations, or if a path through a spare in use misses setup at SS or hold at
FF. Timing may be repaired only on spare buffers and inverters, or by routing
again, and the step does neither by itself. If the spares in reach cannot carry
the change, the base's spare plan has to grow, and the change is never made
with all layers.

``make equiv-eco-metal`` proves the final netlist against the RTL of all three
patches. The reference netlist from synthesis (``synth-metal``) is the
revision's ``files.synth`` for sign-off. ``make checks-metal``
runs our own checks on the revision (:doc:`checks`), and ``make gds-metal``
gives its GDS. Its pin table, views, hand-off constraints and timing come from
the same rules as for the other revisions.

The revision is signed off as ``fxdm_top-metal``. Its frozen table starts
from the ECO revision's final DEF and keeps ports, placement, base layers,
clock tree, pins, pin order and outline, and its goals allow no cell to be
added, removed, resized or moved.

The revision number in the ECO steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision number comes from a tie-high and a tie-low cell per bit, and
synthesis keeps both. ECO patch 1 takes the number from 0 to 1. The cone
comparison first looks for tie pairs whose load sits on the other cell in the
new netlist, and moves those loads across. The read data register of bit 0
then compares equal and no gate is added for it, and the pair's nets serve no
other cone as constants. Spares are left as they are. A register whose data
input is tied, as a spare flop's is, needs no counterpart in the new netlist,
and the sweep of cells that drive nothing leaves tie cells alone, and also
every gate that drove nothing at the start. Without these rules the
comparison stopped at the spare flops of the base, and on a base without them
step 1 copied the read mux gates of bit 0 as new cells and removed the eight
tie cells that drove nothing.
