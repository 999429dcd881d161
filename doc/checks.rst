Checks
======

Sign-off judges each level of CATTAIL-FXDM on its own: function, timing,
layout, power and the decks. A few properties of the design fall outside what
it measures, because they span levels or are targets of our own floorplan.
The project checks those with the scripts in ``checks/``.

Own checks
----------

Each check reads what the flow has already built and never starts a flow
stage. It fails on a miss, and also when an input is missing or cannot be
read, so a check that could not run never passes. Each one has a fault case
under ``tests/cases/`` that it must reject, with a make target that expects
the failure.

==============================  ===================================================  ==========================
Check                           Reads                                                Make target
==============================  ===================================================  ==========================
Scan flush                      latest netlist of each level                         ``check-scan``
Reset in four states            top RTL, SRAM models, ``checks/reset_tb.sv``         ``check-reset``
Flat timing across levels       netlists and parasitics of all three levels          ``check-flat-timing``
Layout targets                  floorplan and latest DEF, sign-off reports           ``check-targets``
Scan flush of the ECO steps     each ECO step's final netlist, the partitions'       ``check-scan-eco``
Reset of the ECO revision       the ECO revision's RTL tree                          ``check-reset-eco``
Flat timing of the ECO          the ECO revision's top with the partitions           ``check-flat-timing-eco``
Layout targets of the ECO       the ECO revision's DEF and sign-off report           ``check-targets-eco``
Supply grid of the ECO          final DEF of the base and of the ECO revision        ``check-grid-eco``
Hand-off stands alone           a revision's hand-off folder and the kit's Liberty   ``check-handoff-<revision>``
Metal revision, all five        the metal revision's netlist, RTL tree and DEF       ``checks-metal``
Release unchanged               netlists and routed DEFs of every level and          ``check-release-hashes``
                                revision, ``views/release_2_1_hashes.txt``
Scan flush, deep levels         latest netlists of the deep member and deep top      ``check-scan-deep``
Reset of the deep derivative    the derivative's RTL tree under ``FXDM_DEEP``        ``check-reset-deep``
Layout targets, deep levels     the deep member's floorplan and latest DEF, the      ``check-targets-deep``
                                deep top's latest DEF, their sign-off reports
Hand-off of the derivative      ``build/handoff/deep`` and the kit's Liberty         ``check-handoff-deep``
==============================  ===================================================  ==========================

``make -k checks`` runs the first four and ``make check-faults`` the fault
cases of all seven kinds, with the hand-off's spare table case.
``make check-handoff`` checks the folder of every revision that ``make
handoff`` has written. ``make checks-eco`` runs the ECO revision's five once
the ECO stage (:doc:`eco`) has built its steps; they are the base revision's
checks on the ECO revision's files, so the base's fault cases stand for them.
``make checks-metal`` runs the same five on the metal revision
(``check-scan-metal``, ``check-reset-metal``, ``check-flat-timing-metal``,
``check-targets-metal``, ``check-grid-metal``), and ``make check-metal-fault``
the fault cases of the metal step's own checks once the step has run. The four sessions of the flat timing can run side by side with
``make -j 4 check-flat-timing``. The other checks use up to four threads each
and run one at a time. The latest netlist or DEF of a level is ``final.v`` or
``final.def`` once routing has written it, and the placed one (``3_place.v``,
``3_place.def``) before that.

Scan flush
~~~~~~~~~~

Sign-off does not trace the scan chains, so we shift patterns through them in
simulation. ``checks/scan_flush.py`` reads the stitched netlist, flattens the
partitions into the top, and follows each chain from ``scan_in[k]`` through
buffers, inverters and scan flops to ``scan_out[k]``. The chain length and its
polarity come from this trace. ASAP7's SDFH has only QN, so every flop inverts,
and a chain with an odd number of flops and inverters inverts as a whole. The
trace fails on a fork, a loop, a break, or a scan flop that is on no chain,
and the check fails on a netlist that gives one name to both a cell and a
net, which is not legal Verilog.

The script then writes a testbench that holds ``scan_en`` at 1, clocks every
clock port together and shifts a random pattern followed by its complement
into all chains at once. Each bit must leave ``scan_out[k]`` exactly the
traced length later, with the traced polarity. Verilator runs the netlist
with cell models written from the kit's Liberty by Yosys, the clock gate from
``sim/ICGx1_ASAP7_75t_L.sv`` (Liberty gives no function for it) and the
SRAMs from ``sim/``. Flops start from random values.

The partitions have four chains each. The top has eight: chains 0 to 3 run
through the four chains of member 0 to 3 in series, chain 4 through those of
the demux, chains 5 and 6 through the top's own ``core_clk`` flops and chain 7
through its ``ahb_clk`` flops.

Each step of the ECO revision has a scan target of its own
(``check-scan-eco-step1``, ``check-scan-eco-step2``). The flush runs the same
way on the step's final netlist, so a new register that is not a scan flop on
a chain fails the trace, and every chain must shift through its new flops.

Reset in four states
~~~~~~~~~~~~~~~~~~~~

``checks/reset_tb.sv`` runs the top RTL in the four-state simulator, so
registers start unknown and the SRAMs hold unknown words. Both resets are held
for 40 core cycles. From core cycle 24, when both resets have acted, every
cycle checks that ``client_valid``, ``mux_ca`` and ``mux_alarm`` are known on
``core_clk``, and that ``ahb_hreadyout`` and ``ahb_hresp`` are known on
``ahb_clk``. ``client_valid`` must also stay 0 throughout.

The run has three phases:

1. Idle streams (``rx_valid`` at 0) for 400 cycles after the resets, then a
   read of ``ID`` and ``CTRL`` to show that the register port answers and
   that ``CTRL.ENABLE`` is 0.
2. Four member streams in step, each starting on OH block 1 of instance A
   with valid OH blocks and CRC, until ``STATUS`` shows all eight instances in
   Lock (about 113,000 cycles).
3. One more OH frame, past the next member frame start, where alignment would
   start if the enable were set. ``STATUS.ALIGNED`` must read 0.

No table is written and ``CTRL.ENABLE`` stays 0 all along (design review R2).
The simulator's command line is the make variable ``SIM4`` of the tool make
include, called with the file list and the bench's top module.

Flat timing across levels
~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's sign-off times its own share of a path that crosses a partition
boundary. ``checks/flat_timing.tcl`` checks the sums in OpenSTA. It reads the
three netlists, links ``fxdm_top`` with the partitions as hierarchy, reads the
top's parasitics and each partition's with ``read_spef -path`` for every
instance, and applies the top's constraints. Four sessions cover the SS and
FF corners in ``func`` and ``shift``.

A routed level contributes its ``final.v`` and the SPEF of the corner. A level
that is only placed contributes ``3_place.v`` and parasitics that
``checks/estimate_spef.tcl`` estimates from its placement. Until every level
is routed the clocks stay ideal, because a placed level has no tree and its
clock net would be timed as one huge net. Each session prints which levels
were routed. Once all are, the clocks are propagated through the three trees.

The top's port budgets count from the mean clock arrival at its own
registers, as :doc:`timing` sets them. The SDC is read before the clocks are
propagated, so its port delays count from the ideal edge, and the script
moves every path that starts at an input port or ends at an output port by
the mean arrival of the top's own ``core_clk`` registers. The report file
shows the paths as timed, with that mean at its head.

In ``shift`` OpenSTA would pass no clock edge through the clock gates, whose
test enable ``scan_en`` holds at 1, and most registers would go untimed. The
script therefore holds the select pins of the scan flops at 1 instead of the
port, and leaves their D inputs, which shift ignores, untimed. A register that
still gets no clock edge fails the check.

The session reports the worst setup and hold slack of each path of the table
in :doc:`timing` (Paths across levels), and of the scan links between levels:

* ``rxN_*`` pins to the member input registers,
* member ``rd_data`` to the demux input registers,
* member ``rd_ready``, ``rd_frame``, ``rd_frame_taken`` and status to the top's registers,
* ``grp_advance`` to the member readers and the demux counter, and
  ``grp_frame`` to the demux,
* ``rd_start``, ``cal_next`` and the partition resets,
* table access into the demux and its answers back to the top,
* the demux client registers to the ``client_*`` pins,
* the top's alarm registers to the ``mux_*`` pins,
* scan paths through the partitions' ``scan_in`` and ``scan_out`` pins.

Any negative slack fails the check, and so does a functional path group with
no timed path in ``func`` or a scan group with none in ``shift``. Once every
level is routed, the ``func`` sessions also print the clock arrivals at the
demux client output registers against the mean at the top's own registers,
which the top's tree must match by reaching the demux early (design review
R8). Paths go to ``build/work_checks/flat/<corner>_<mode>.rpt``.

Layout targets
~~~~~~~~~~~~~~

``checks/targets.py`` holds each level to the floorplan in :doc:`specification`
(Floorplan) and to the split of the supply drop (Power), and bounds the SLVT
cells:

====================================  =====================================================
Target                                Held to
====================================  =====================================================
Start utilization of each partition   the specification's, within one point
Channels between partitions           the specification's limit, between neighbouring
                                      members and between the member row and the demux
Top aspect ratio                      the specification's, within 1%
Top pins                              the specification's edges and order (below)
SLVT share                            at most 35% of the standard cells of each level
IR drop                               the specification's share of each level
====================================  =====================================================

The start utilization is read from the floorplan DEF. Taps, fill and decap
cells are left out of the SLVT share.

On the top, the ``rxN_data`` and ``rxN_valid`` pins must lie on the south edge,
member 0 westmost and member 3 eastmost, each ``rxN_data`` bus in bit-major
order from west to east. The ``client_*`` pins must lie on the north edge in
bit-major order. Every one of these pins must stand within 0.1 um of the
x position of its partition pin, taken from the partition's abstract view. The
AHB-Lite, ``mux_*``, reset and scan pins belong on the west edge, and
``core_clk`` on the south edge between members 1 and 2.

The IR drop is read from the figure ``ir_drop_pct`` of the level's sign-off
report. Where there is none yet, the check prints the placement estimate
beside the failure, but the drop counts as not measured and fails.

Supply grid of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reroutes nets on every layer up to M7, so sign-off's frozen
table no longer holds the wiring layers (:doc:`eco`), and with them the top's
rails, straps and vias. ``checks/supply_grid.py`` holds them instead. It
reads the ``SPECIALNETS`` section of the base revision's final DEF and of the
ECO revision's, takes every net with ``USE POWER`` or ``USE GROUND``, and
compares their routing statements as sets, with each point written out in
full. The definitions of the vias that those statements name must match too.
Any shape lost or added fails the check, and so does a supply net that is
missing on one side, or a base with no supply net at all.

Hand-off folders
~~~~~~~~~~~~~~~~

An integrator reads a hand-off folder (:doc:`integration`) with nothing of
ours around it, so ``checks/handoff_timing.tcl`` reads it the same way. It
runs in ``sta``, one session for each level, mode and corner at SS and FF,
twelve side by side. Each session first reads every SDC of the folder as
text, joins continued lines, and fails on a command that is not in its list
of SDC commands, on an object query other than ``get_*``, ``all_*`` and
``list``, on a variable outside braces, and on ``source``, ``read_sdc``,
``exec``, ``env(``, an absolute path, ``~`` or ``..``, which would reach
outside the folder. It then reads the kit Liberty that ``kit_libraries.txt``
names, the partitions' Liberty, the level's netlist, the SDC of the mode and
corner and the SPEF. Any warning or error of these steps fails, except the
kit libraries' known warning 1212 about arcs from an output pin. The worst
and total negative slack of setup and hold must equal the level's report
under ``timing/`` to the report's last digit (1 fs), because the report came
from the same timer on the same parasitics. Before the sessions start, the
make target checks every file against ``manifest.sha256``, fails on a file
that the manifest does not list, and checks the kit libraries against the
hashes in ``kit_libraries.txt``.

Release unchanged
~~~~~~~~~~~~~~~~~

Work after a release must leave its layouts as they are, so the synthesized
netlist (``synth.v``) and routed DEF (``final.def``) of the member, the demux
and the base, ``eco`` and ``metal`` tops must rebuild byte for byte.
``checks/release_hashes.py`` compares the sha256 of those ten files under a
build folder with the latest release's table, ``views/release_2_1_hashes.txt``.
The same script (``make release-hashes``) wrote it from the build folder of
run ``record-6`` of commit a0e1c06. Release 2.1 mends the top's own logic, so
its three tops differ from release 1.1's, whose table
(``views/release_1_1_hashes.txt``, from run ``record-4`` of commit 37de8f1)
stays as its record. The partitions' four rows are equal in both. A file
that differs or is missing fails, and so does a table that is missing, has a
line that is not an entry, or does not list exactly the ten files.

Deep derivative
~~~~~~~~~~~~~~~

The deep derivative's levels take the same scripts with their own files.
``make checks-deep`` runs the scan flush of both deep levels, the reset
check, the deep top's flat timing (``check-flat-timing-deep``, written with
the deep top's layout) and the layout targets, and ``make check-faults-deep``
their fault cases with those of the deep hand-off. Like the release's
checks, they read what the flow has built and fail where it is missing.

``check-scan-fxdm_member_deep`` flushes the four chains of the deep member's
latest netlist. ``check-scan-fxdm_top_deep`` flattens the deep member and the
demux into the deep top and flushes its eight chains. The script is the
release's, so its fault case (``check-scan-fault``) stands for both.

``check-reset-deep`` runs ``checks/reset_tb.sv`` on the derivative's RTL, the
files that ``designs/fxdm_top_deep.json`` lists from ``rtl/`` and from the
deep RTL tree that ``make deep-rtl`` writes. The bench is compiled with
``FXDM_DEEP``, which instantiates ``fxdm_top_deep`` and expects its own
``ID`` ("FXD1"). The run and what it checks are the release's. The writers
fill both banks while the members lock, but the enable stays 0, so the
readers never start and no read takes a bank's slot or steers the bank mux.
Those, and the 10-bit fills and high-water marks, are left to the bench.

``check-targets-deep`` runs ``checks/targets.py`` on both deep levels. The
deep member is held to these targets:

* start utilization within half a point of 54% with its spare cells, from
  the floorplan DEF, and the outline and core printed beside it,
* eight SRAMs in two rows, the south row holding both banks of slices 0 and
  1 and the north row both banks of slices 2 and 3, each row west to east as
  bank 0 mirrored, bank 1, bank 0 mirrored, bank 1,
* signal wires, supply wires and pins on M5 or below,
* the SLVT share and its IR drop share (1%) from its sign-off report.

The deep top is held to the release top's targets (2.4:1 outline within 1%,
channels of at most 12 um between the members and up to the demux, the pin
edges and orders, pins straight over their partition pins, ``core_clk``
between members 1 and 2, SLVT share, its IR share of 2% from sign-off), and
in addition to these:

* the four ``fxdm_member_deep`` instances in one row, no farther than a
  channel (12 um) from the south edge, with the margins west and east of
  the row printed,
* signal wires, supply wires and pins on M7 or below.

The layers are read from the routing statements of the DEF, so a placed DEF,
which has none, fails that item. Vias are judged only by the wires they
join. The check does not judge where the member row stands along the edge,
nor the demux's place beyond the channel under it, nor the IR drop before a
whole sign-off has written its report.

``check-handoff-deep`` is the hand-off check above on
``build/handoff/deep``, which holds the deep top at its root and the deep
member and the demux in folders of their own.

Fault cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Make target
     - Fault
     - Seen to fail with
   * - ``check-scan-fault``
     - A small four-chain netlist in which one flop of chain 2 has its scan
       enable tied low (``tests/cases/scan_fault``)
     - ``chain 2: 7 flops, inverting, 410 bits checked, 206 wrong``
   * - ``check-reset-fault``
     - The calendar controller without the reset of ``ca_sent``, which drives
       ``mux_ca`` (``tests/cases/reset_unknown``)
     - ``FAIL mux_ca unknown at core cycle 52``
   * - ``check-flat-timing-fault``
     - The demux registers clocked 400 ps late by an extra SDC read after the
       top's (``tests/cases/flat_timing_fault``), at SS in ``func``
     - ``FAIL demux client registers to client_* pins``, setup -26.5 ps on
       the routed levels (-240.3 ps on placed ones with ideal clocks)
   * - ``check-targets-fault``
     - A top floorplan with a 14 um channel before member 3
       (``tests/cases/targets_fault``)
     - ``FAIL channels between members 10.152, 10.152, 14.152 um``
   * - ``check-grid-eco-fault``
     - The base revision's final DEF with one M7 strap of ``VDD`` moved
       0.5 um sideways (``tests/cases/grid_fault``)
     - ``FAIL VDD (power): 51775 shapes, base 51775, 1 lost and 1 new``
   * - ``check-handoff-fault``
     - The base revision's hand-off folder with ``source
       /opt/signoff/sdc.tcl`` added to ``fxdm_top_func_SS.sdc`` and its
       manifest entry renewed (``tests/cases/handoff_fault``)
     - ``FAIL fxdm_top_func_SS.sdc line 2 names a file outside the folder``
   * - ``check-handoff-spares-fault``
     - ``make handoff-base`` in a mirror of the built levels without the
       member's spare table (``tests/cases/handoff_spares_fault``)
     - ``no spare table build/fxdm_member/views/fxdm_member_spares.txt``,
       and no folder made
   * - ``check-release-hashes-fault``
     - The release files of a build folder with one digit of the member's
       routed DEF changed (``tests/cases/release_hashes_fault``)
     - ``FAIL fxdm_member/final.def: sha256 ...``, 9 of 10 files equal
   * - ``check-reset-deep-fault``
     - The derivative's calendar controller, from the deep RTL tree, without
       the reset of ``ca_sent``, written by the reset case's
       ``make_case.py``
     - ``FAIL mux_ca unknown at core cycle 52``
   * - ``check-targets-deep-fault``
     - A routed floorplan of the deep top with one signal wire on M8
       (``tests/cases/targets_deep_fault``)
     - ``FAIL signal wires on M2 to M8, supply wires on M1 to M7, pins on M3
       to M5 (at most M7)``
   * - ``check-handoff-deep-fault``
     - The deep hand-off folder with ``source /opt/signoff/sdc.tcl`` added
       to ``fxdm_top_deep_func_SS.sdc`` (the hand-off case's
       ``make_case.py``)
     - ``FAIL fxdm_top_deep_func_SS.sdc line 2 names a file outside the
       folder``
   * - ``check-handoff-deep-spares-fault``
     - ``make handoff-deep`` in a mirror of the deep levels without the deep
       member's spare table (the spare table case's ``make_case.py``)
     - ``no spare table build/fxdm_member_deep/views/fxdm_member_deep_spares.txt``,
       and no folder made

The scan, targets, grid and hand-off cases are written by the ``make_case.py`` beside
them, which also writes a good twin that the fault target checks first and
that must pass. The grid case and its twin are written from the base
revision's final DEF, so they follow the current grid. The hand-off case and
its twin are hard-linked copies of ``build/handoff/base``, so ``make handoff``
comes first. The reset case is written from the current calendar controller by
its ``make_case.py``.

The spare table case mirrors the repository and the base hand-off's three
level folders in a work folder, with every built file a link. The hand-off is
made there with every other file of the folder taken as built (``make -o``),
so no layout stage runs and nothing is written through a link. The release
hash case links the ten release files of ``RELEASE_HASH_BUILD`` (``build`` by
default) and copies only the changed DEF.
