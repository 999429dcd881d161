Integration notes
=================

CATTAIL-FXDM is delivered as one hardened block, ``fxdm_top``, of 478.224 x
199.26 um. It holds the four member partitions in a row along the south edge
and the demux partition at the north centre, with the top's own logic in the
channels between them. The block is routed on M1 to M7, and its abstract
blocks every one of these layers over the whole die, so the chip routes over
it above M7 only. Two revisions are delivered, the base revision and the
ECO revision. They have the same outline, pins, supply straps and partitions,
and differ in the top's own logic (see the last section). Ports and registers
are described in :doc:`interface`, and the port budgets are derived in
:doc:`timing`.

Pins
----

The datapath pins sit on the two long edges, each straight below or above
the partition pin that it feeds or leaves, and the register port, alarms,
resets and scan pins sit on the west edge. The east edge has no pins. The
pin tables under ``views/`` list every signal pin of the top and of both
partitions with its edge, order, layer and position, and sign-off checks that
they equal the layout. The top's pins are grouped as follows, with the order
counted from west to east on the north and south edges and from north to
south on the west edge, and the position of each pin's centre along its edge.

=====  =========  ===========================================  ======  =================
Edge   Order      Pins                                         Layer   Position (um)
=====  =========  ===========================================  ======  =================
north  1 - 792    ``client_data``, bit-major                   M3, M5  165.033 - 282.588
north  793 - 984  ``client_id``, bit-major                     M3, M5  282.717 - 311.100
north  985 - 996  ``client_valid``                             M3, M5  311.265 - 312.876
south  1 - 199    ``rx0_data``, bit-major, then ``rx0_valid``  M3, M5  21.753 - 119.292
south  200 - 398  ``rx1_data``, ``rx1_valid``                  M3, M5  134.073 - 231.612
south  399        ``core_clk``                                 M5      239.100
south  400 - 598  ``rx2_data``, ``rx2_valid``                  M3, M5  246.393 - 343.932
south  599 - 797  ``rx3_data``, ``rx3_valid``                  M3, M5  358.713 - 456.252
west   1, 2       ``ahb_clk``, ``ahb_resetn``                  M4      193.260, 192.876
west   3 - 95     ``ahb_h*``                                   M4      192.492 - 157.164
west   96 - 104   ``mux_alarm``, ``mux_ca``                    M4      156.780 - 153.708
west   105        ``core_rst_n``                               M4      153.324
west   106        ``scan_en``                                  M4      152.940
west   107 - 122  ``scan_in``, ``scan_out``                    M4      152.556 - 146.796
=====  =========  ===========================================  ======  =================

Bit-major order puts bit *b* of every block of a bus side by side before bit
*b* + 1. On the south edge the three blocks of a member come as
``rxN_data[b]``, ``rxN_data[66+b]`` and ``rxN_data[132+b]``, about 0.49 um
apart, and on the north edge the twelve lanes as ``client_data[66l+b]`` for
*l* = 0 to 11, then the identifiers as ``client_id[16l+b]``, about 0.15 um
apart. The layers alternate from M3 at order 1 in every datapath group. The
west pins are 0.384 um apart on M4, and the register port pins come in the
order ``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hrdata``,
``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``,
``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata`` and ``ahb_hwrite``, each from
bit 0.

Every live port but the two clocks meets a ``BUFx4_ASAP7_75t_L`` of its own
beside its pin, in the rows between the partition and the die edge for the
datapath ports and in the first column of the core for the west pins.

Clocks and resets
-----------------

==============  ===============  ============  ======================================================
Pin             Functional mode  Shift mode    Requirement
==============  ===============  ============  ======================================================
``core_clk``    960 ps           10 ns         runs while ``core_rst_n`` is low
``ahb_clk``     2.5 ns           10 ns         no phase relation to ``core_clk``
``core_rst_n``  asynchronous     asynchronous  low across at least three rising edges of ``core_clk``
``ahb_resetn``  asynchronous     asynchronous  low across at least three rising edges of ``ahb_clk``
==============  ===============  ============  ======================================================

Sign-off assumes 29 ps of setup and 8 ps of hold uncertainty on both clocks
and a ``BUFx4_ASAP7_75t_L`` driving each clock pin. ``core_clk`` enters at
the south edge centre and is distributed by the top, which reaches each
partition's clock pin early by that partition's own insertion delay, so that
every register of the hierarchy switches with the top's own.

Each reset is synchronized inside the top and resets only its own domain, so
either can be pulsed alone. Its synchronizer samples it like any input,
because the scan flops have no asynchronous reset, which is why a reset must
span three edges of its clock. The path from each reset pin to its
synchronizer is bounded to 960 ps and has no hold check. The core stays in
reset for at least 8 core cycles after ``core_rst_n`` rises. The block ignores
the blocks sampled before the 12th rising edge of ``core_clk`` after
``core_rst_n`` rises (the 13th if the rise meets an edge) and takes the first
valid block from that edge on as instance A. The PHY adaptation must be reset
with the core and must restart each member stream on an instance A block at
the 13th edge or later. While ``ahb_resetn`` is low the AHB-Lite master drives
IDLE, and the first cycle after the reset can carry a transfer.

Port budgets
------------

The block was signed off with its ports at these delays outside it, counted
from the mean arrival of the clock at the top's own registers. The timing
views of the hand-off time the ports from the ``core_clk`` and ``ahb_clk``
pins instead, with the block's clock insertion delay inside, and are what the
chip's timing reads. Every minimum delay is 0, every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

================================  ========  =================  ========================================
Ports                             Clock     Outside the block  Meaning for the chip
================================  ========  =================  ========================================
``rx0_*`` to ``rx3_*``            core_clk  430 ps             inputs settle within 430 ps of the edge
``client_*``                      core_clk  625 ps             outputs settle within 306 ps of the edge
``mux_ca``, ``mux_alarm``         core_clk  385 ps             outputs settle within 546 ps of the edge
``ahb_h*``                        ahb_clk   1,250 ps           half the period, inputs and outputs
``scan_in``, ``scan_out`` 0 to 6  core_clk  331 ps             functional mode, carry no data
``scan_in[7]``, ``scan_out[7]``   ahb_clk   331 ps             functional mode, carry no data
``core_rst_n``, ``ahb_resetn``              960 ps             bound from the pin to the synchronizer
every port in shift mode          both      4,000 ps           at the 10 ns shift clock
================================  ========  =================  ========================================

The ``mux_*`` outputs leave from registers beside their west pins, and the
client outputs from the demux registers right under the north pins, which
is why their budgets outside are large. Lanes whose ``client_valid`` bit is 0
carry no client block, and in cycles without an advance the client bus holds
its last data. ``write_timing_model`` leaves out path exceptions given with
``-through`` or ``-to``, so the timing views can be tighter than the block on
paths that such an exception relaxes.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the top's M7 straps, 0.544 um wide,
in adjacent pairs 0.072 um apart every 10.8 um across the die. Each net has
46 straps, 45 of them the full height of the die and one ending about 113 um
from the south edge. The chip's grid must reach every strap from M8, because
sign-off feeds the block at its straps, and the chip's own drop down to them
comes on top of the figures below.

The static IR limit is 3% of the supply per rail for the whole block. It is
shared out as 1% inside each partition and 2% in the top, because the drops
add from the top's straps down to a partition's cells.

=========================  ========  ========  =====================
Level                      IR limit  Measured  Power on the workload
=========================  ========  ========  =====================
``fxdm_member``, each      1%        0.50%     38.1 mW
``fxdm_demux``             1%        0.33%     26.9 mW
``fxdm_top``, whole block  2%        0.85%     183.1 mW
=========================  ========  ========  =====================

The figures come from the sign-off runs ``signoff-13`` (member),
``signoff-15`` (demux) and ``signoff-16`` (top, base revision) of run
``record-1``, at TT on the testbench's workload. The top's power counts every
partition. The ECO revision's top reads 0.85% and 182.6 mW (``signoff-18``).

Scan
----

The block has eight scan chains, each from ``scan_in[k]`` to
``scan_out[k]``. Every flop is a mux-D scan flop, and chains never mix clock
domains. The lengths and polarities below were traced by the scan flush check
(``make check-scan``) on the routed levels of run ``record-1``, which shifted
all 20,637 scan flops of the base revision without a wrong bit.

=====  ========  ========================================  ==========  =============
Chain  Clock     Flops                                     Length      Polarity
=====  ========  ========================================  ==========  =============
0 - 3  core_clk  the four chains of member *k*, in series  3,462 each  non-inverting
4      core_clk  the four chains of the demux, in series   6,042       non-inverting
5, 6   core_clk  the top's own ``core_clk`` flops          328 each    non-inverting
7      ahb_clk   the top's own ``ahb_clk`` flops           91          inverting
=====  ========  ========================================  ==========  =============

In the ECO revision the 15 new flops join chains 5 and 6, which become 332
flops (non-inverting) and 339 flops (inverting); the scan flush of the ECO
revision (``make check-scan-eco``) shifted all 20,652 flops without a wrong
bit.

With ``scan_en`` at 1 every flop takes its scan input and every clock gate
stays open, and both clocks shift at 10 ns. In functional mode ``scan_en``
must be held at 0, and sign-off times each mode with the pin at its value.
The pin feeds a buffer tree that reaches registers of both clocks. The ASAP7
scan flop has only an inverted output, so every flop on a chain inverts,
and a chain's polarity follows from its flops and inverters. The scan flush
check is described in :doc:`checks`.

Register port
-------------

Bring-up:

1. Release both resets and wait until ``STATUS.OH_LOCK`` shows all eight
   instances locked.
2. Write both schedule tables (``TABLE_A`` and ``TABLE_B``), 40 entries of
   eight words each. Every table access crosses into the core domain, so each
   takes a few ``ahb_clk`` cycles.
3. Set ``CTRL.ENABLE``. The group aligns at the next OH frame and starts on the
   calendar that the far end's C bit names.

For a calendar switch, software writes the new calendar into the table that
is not ``CAL_CTRL.ACTIVE`` and then writes ``CAL_CTRL.ARM`` = 1. The block
acknowledges the far end's request on ``mux_ca`` and switches at the OH frame
in which the far end's C bit changes. While ``CTRL.ENABLE`` is 1, both
tables refuse accesses (ERROR) from the arming until ``CAL_CTRL.ACTIVE`` shows
the new calendar. An access that is pending when the core is reset can end
OKAY or ERROR, and the reset may undo a write that ended OKAY, so software
reads back whatever it wrote around a core reset.

Hand-off
--------

``make handoff`` writes one folder for each revision of the top, such as
``build/handoff/base`` and ``build/handoff/eco``, from the layouts that the
flow has built. The partitions are the same in every revision.
``manifest.sha256`` lists every file of a folder with its SHA-256, and
``sha256sum -c manifest.sha256`` inside the folder checks a copy.

======================================  ===============================================================
File                                    Contents
======================================  ===============================================================
``fxdm_top.gds``                        layout with both partitions merged in, SRAMs as black boxes
``fxdm_top.v``                          routed netlist, without taps and fill
``fxdm_top.lef``                        abstract for the chip
``fxdm_top_<corner>.lib``               timing view at SS, FF and TT
``fxdm_top_<corner>.spef``              extracted parasitics of the top's own wiring
``fxdm_top_<mode>_<corner>.sdc``        constraints of the ``func`` and ``shift`` modes at SS, FF and TT
``fxdm_top_pins.txt``                   pin table
``fxdm_top_spares.txt``                 spare cell table, where the revision has one
``fxdm_member/``, ``fxdm_demux/``       each partition's abstract, timing views, parasitics, routed
                                        netlist, constraints, pin table and spare cell table, named
                                        as the top's
``timing/``                             timing reports of every level at SS and FF in both modes
``kit_libraries.txt``                   the ASAP7 Liberty files that the timing reads, with their SHA-256
``manifest.sha256``                     every other file with its SHA-256
======================================  ===============================================================

The folder holds everything needed to time the block and its partitions
except the ASAP7 standard cell and SRAM Liberty, which the integrator takes
from the ``lib/NLDM`` folder of the platform. ``kit_libraries.txt`` names
those files for each corner in the order in which they are read, each with
its SHA-256, so a different release of the kit shows up before any timing
runs. The LVT inverter and buffer library comes first, because it sets the
units.

The constraints stand alone. Each SDC is written from the level's routed
layout after the project's constraints have been read as sign-off reads
them, on that corner's extracted parasitics. The port budgets, which the
project's constraints count from the mean clock arrival, therefore already
count from a fixed register clock pin (``-reference_pin``), and the file holds
only SDC commands with numbers and object names. It sources nothing, reads no
environment variable and names no file. ``scan_en`` is held at 0 by
``set_case_analysis`` in ``func`` and at 1 in ``shift``, in the partitions as
in the top. There is one file per corner because the register nearest the
mean arrival can differ between corners. In the release 1.0 layout, the base
revision's ``ahb_clk`` ports count from ``u_ahb_slave.request_wdata[18]$_DFF_P_/CLK`` at
SS and from ``u_ahb_slave.request_wdata[31]$_DFF_P_/CLK`` at FF. A timer reads
the netlist and the Liberty of the corner, then its SDC, then its SPEF.

Each timing report under ``timing/`` is written by the open timer that sign-off
also uses, in the session that writes the SDC of its level, mode and corner.
``make check-handoff-<revision>`` reads every level again from the folder's
own files (netlist, partition and kit Liberty, SPEF and SDC) and requires the
worst and total negative slack of setup and hold to equal the report's to its
last digit, 1 fs. It also fails when a file differs from the manifest or is
missing from it, when a kit library differs from ``kit_libraries.txt``, and
on any SDC line that is not a plain SDC command or that names a file outside
the folder. ``make check-handoff-folder HANDOFF_FOLDER=DIR`` runs the same
check on a copy that has been received.

Each timing view is written in a session that holds its corner alone, from
the functional constraints without ``set_driving_cell``, because the port
driver would otherwise count into every arc. The platform has one set of
extraction rules, so the three parasitics files of a level are equal.

Revisions
---------

The ECO revision is made on the base revision's routed database (:doc:`eco`).
Its sign-off configuration requires the ports, pins, pin order, outline and
clock tree to be those of the base revision, and its pin table to equal the
base revision's. The chip can therefore take either revision in the same
place, with the same grid and routing over it.

=============================  ==================================  ===============================================
Item                           Base revision                       ECO revision
=============================  ==================================  ===============================================
Calendar switch                follows the reference instance's C  waits until all eight instances show the target
``mux_alarm[7]``               0                                   calendar agreement alarm, a level
``HEADROOM_THRESHOLD``, 0xF80  reads 0                             RW, [7:0] threshold in words
``ECO_ALARM``, 0xF84           reads 0                             W1C, [0] CAL_DISAGREE, [7:4] headroom flags
Partitions, pins, supply grid  as built                            the same
Top layout and views           base layout                         base layout with the two changes
=============================  ==================================  ===============================================

Software written for the base revision also runs on the ECO revision. Both
new registers reset to 0, a threshold of 0 flags only a full buffer, and a
switch that all eight instances follow in one OH frame completes as before.
The new alarms are cleared by writing 1 to their bits.
