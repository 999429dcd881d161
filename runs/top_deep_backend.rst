Deep top layout
===============

The deep derivative's top, ``fxdm_top_deep``, was laid out from synthesis to
a routed and GDS-merged layout in runs ``deep-top-1`` to ``deep-top-6``,
each by ``make gds-fxdm_top_deep`` on the partitions' routed views: the deep
member of run ``member-deep-17`` (95.040 x 203.580 um, 352.4 ps of insertion
at SS and 217.5 ps at FF) and the release 1.1 demux (208.3 and 124.4 ps).
Its synthesis gives 2,892 cells and 775 registers with the partitions as
black boxes. Every layout stage of the top took under a minute and a half,
the GDS merge about six minutes.

Floorplan
---------

The stack of south port strip, member, 10.26 um gap, demux and north port
strip is 293.22 um tall, far more than the member row needs at 2.4:1, so the
die is 703.728 x 293.22 um (2.400:1). The members stand 2.43 um above the
south edge with channels of 10.368 um, which puts every member origin on the
0.432 um grid, and the demux is centred 10.26 um above the row. The strips
west and east of the row are 145.7 and 146.2 um wide. The pin edges are the
release top's: 796 ``rx`` pins on the south edge under their members, 996
client pins on the north edge over the demux, and 122 AHB-Lite, mux, reset
and scan pins on the west edge (``views/fxdm_top_deep_pins.txt``).

The placement regions are found from the placed design, not typed in for an
outline. The AHB side stands 4 to 28 um from the west edge and 4.26 to
49.26 um below the north edge, beside its pins (243.96 to 288.96 um), and the
register core west of the demux's south-west corner, above the member row
(236.6 to 274.3 um by 219.0 to 249.0 um), whose 368.8 um2 of cells fill its
1,131 um2 to 32.6%. The spare keep-outs are the port buffers' rows and
columns along each die edge. The 20 spare groups (280 cells, 10 by the logic
that a metal change is most likely to touch and 10 on the grid points left
in the end strips and beside the demux) each moved to the emptiest stretch
of rows within 15 um of its point, as global placement left them
(``views/fxdm_top_deep_spares.txt``).

Each deep member pin carries about 5 mA against 3 mA in the release, so the
band of M6 pairs across the middle of the member supply pins has four pairs
instead of three. The flow's drop estimate on the routed top, with 59 mW a
member and 27 mW for the demux (``make ir-fxdm_top_deep``), reads 0.93% on
VDD and 0.90% on VSS against the top's 2% share. That estimate read the
same with three pairs, because it does not draw each pin's current at the
middle of the pin as sign-off does.

Partition clock branches
------------------------

In ``deep-top-1`` the tree stage set the partition branches as in the
release top, and the arrivals missed once the wires were extracted:

=========================  ==============  ==============
Figure at SS               Tree stage      Extracted
=========================  ==============  ==============
Top's mean arrival         434.7 ps        389.6 ps
Demux pin offset           -3.2 ps         +18.6 ps
Member pin offsets         -3.6 to +6.0    +31.7 to +37.9
=========================  ==============  ==============

The top's own tree climbs about 210 um from the clock pin to the registers
west of the demux, and the router put 58% of the tree's wire on M6 and M7.
The tree stage's estimate priced it by the layers that the tool expected,
and it took no notice of ``set_wire_rc -clock`` (a trial with M6 in place of
M5 gave the same figures). The top's mean came out 45 ps earlier once
extracted, the partition pins only 15 to 23 ps earlier, so the demux pin ran
late and the client outputs missed::

    client_id[15] (output)                724.69  745.51  -20.82 (VIOLATED)

From ``deep-top-2`` on, the top's clock tree stage estimates its wires from
the extraction rules, as the notes on the tools say. The tree takes seven root
stages for the members' insertion (design review R23), the top's registers
arrive at 421.8 ps at SS and 259.9 ps at FF, and every partition pin is
within 2 ps of its target at both corners once extracted.

Client outputs
--------------

In ``deep-top-2`` the worst setup path was still a client output, through
three delay cells that hold repair had put between the demux pin and the
port buffer, about 157 ps at SS in all::

    u_demux/client_data[396] (fxdm_demux)       561.34 v
    rebuffer2029/Y (HB1xp67_ASAP7_75t_R)         597.75 v
    hold10576/Y (HB2xp67_ASAP7_75t_R)            655.92 v
    hold12744/Y (HB2xp67_ASAP7_75t_R)            718.09 v
    port_buffer_client_data_396/Y (BUFx4)        758.63 v    -1.49 ps

The flat check read the client outputs 28.1 ps short at SS. The same
outputs had 70 ps of hold at FF once extracted, so the repairs had acted on
the estimate alone. Two trials that kept the repair did not help: a 40 ps
setup margin on the hold repair after the global route (``deep-top-3``,
+9.8 ps in the flow with the cells still there), and holding the nets from
the demux pins to the port buffers (``deep-top-4``, -14.1 ps), because the
repair then buffers at the demux pin. A client output leaves the demux from
its own output register, whose hold the demux covers, so in ``deep-top-5``
the hold repair of the tree and routing stages leaves the client outputs
alone. Sign-off and the flat check time their hold as before.

Scan enable slew
----------------

Sign-off's slack check passed on ``deep-top-5`` (``signoff run --only
slack,electrical``, 36 of 36 items, setup +23.3 ps and hold +13.1 ps), but
its electrical check failed on two pins in every mode and corner::

    fail slew/func/SS: 2 pins over; worst spare_11_flop_1/SE 0.4519 ns (at most 0.32)

Spare group 11 stands on a grid point in the east end strip, 560 um from the
BUFx24 near the demux that drives its scan enable over one wire. The routing
stage's repairs judged the wire by the tool's estimate after the global
route, which put its slew under the limit, and the flow's own final report
read 440 ps once extracted. From ``deep-top-6`` on the routing stage also
estimates its wires from the extraction rules. Its global-route figures then
come close to the extracted ones (WNS -7.0 ps against -64.3 ps before), the
repairs cut that wire, and the final report lists no slew violation. Hold
repair after the global route added 440 buffers instead of about 2,000.

Results
-------

======================================  ==============  =============  =============
Figure                                  deep-top-1      deep-top-5     deep-top-6
======================================  ==============  =============  =============
Flow WNS at SS (extracted)              -20.8 ps        +37.6 ps       +35.7 ps
Flow TNS at SS                          -256.2 ps       0.0            0.0
Flow hold at FF                         +12.0 ps        +13.2 ps       +14.9 ps
Client outputs, setup at SS             -20.8 ps        +60.7 ps       +69.2 ps
Client outputs, hold at FF              +70.8 ps        +39.4 ps       +37.9 ps
Partition pin offsets at SS             up to +37.9 ps  within 1.8 ps  within 3.1 ps
Slew violations, final report           not kept        2 pins         none
Global route, edges over adjusted cap.  95              182            231
Router violations                       0               0              0
Cells of the top's own                  14,366          13,238         12,905
Design area                             90,620 um2      90,529 um2     90,488 um2
======================================  ==============  =============  =============

The worst setup path of ``deep-top-6`` in the flow runs from ``scan_in[3]``
on the west edge to member 3's first chain, about 460 um away (+35.7 ps).
Its worst hold path at FF is a scan input of a top register (+14.9 ps). The
global route's 231 edges over the adjusted capacity all have free tracks.

The flat check (``make check-flat-timing-deep``) passes on ``deep-top-6`` at
SS and FF in both modes, as it did on ``deep-top-5``. In ``func`` the worst
groups are:

==============================================  ==========  ========
Group                                           SS setup    FF hold
==============================================  ==========  ========
``rx`` pins to member input registers           +163.7 ps   +54.4 ps
member ``rd_data`` to demux input registers     +109.7 ps   +80.0 ps
``grp_advance`` to member readers and demux     +100.1 ps   +136.0 ps
demux client registers to ``client_*`` pins     +42.4 ps    +20.0 ps
scan links between levels                       +68.5 ps    +133.6 ps
==============================================  ==========  ========

Each member pin leads the top's mean by 352.1 to 355.0 ps at SS and 216.2
to 218.9 ps at FF, which puts the member's registers within 7.2 ps of the
top's mean. Its fault case (``make check-flat-timing-deep-fault``) makes
member 3's tree 2.4 times slower, so that its registers come 401 ps after
the top's mean, and is rejected with ``rx`` hold at -288.1 ps. A first form
of the case set a 400 ps latency on the member's clock pins as the release's
demux case does, and the check passed it: with propagated clocks that
latency replaces the member's own arrival of about 450 ps instead of adding
to it.

Sign-off's timing and electrical checks
---------------------------------------

Each layout that looked closed got ``signoff run signoff/fxdm_top_deep.toml
--only slack,electrical``, which took about 42 minutes a run on the loaded
machine: ``signoff-slack-deep-top-1`` on ``deep-top-5`` and
``signoff-slack-deep-top-2`` on ``deep-top-6``. Both time the partitions by
their Liberty views.

==========================  ==============  ==============
Figure                      deep-top-5      deep-top-6
==========================  ==============  ==============
Slack, items passed         36 of 36        36 of 36
Setup at SS                 +23.3 ps        +19.4 ps
Hold at FF                  +13.1 ps        +13.7 ps
Electrical, items passed    7 of 13         13 of 13
==========================  ==============  ==============

The worst setup path at sign-off is the ``scan_in[3]`` path into member 3,
which sign-off reads 16 ps lower than the flow does, as the release's record
of the timing correlation found for the same path. The worst client output
reads +75.9 ps at SS, and the worst hold at FF is on the top's own AHB-Lite
request registers.

Release levels
--------------

The deep top has settings, scripts and hooks of its own, and no layout
script of the release changed. Flat timing gained settings for the top and
member it reads, whose defaults are the release's. In the same build folder
a rebuild of the base top on the release's partitions gave synthesized
netlists and routed DEFs of the member, the demux and the top that hash equal
to release 1.1's table, and the release's flat check passes on it at SS and
FF in both modes. Its fault case, the demux clocked late, stops there without
the client failure it expects, with the release's scripts as well as these:
its pin latency replaces the demux's propagated arrival instead of adding to
it, as in the first form of the deep case above.

Open
----

* No whole sign-off of the deep top has run yet, so its layout, DRC, LVS,
  power, IR drop, equivalence, bench and coverage checks are unchecked here.
  The drop figure above is the flow's estimate.
* The scan flush, reset and layout target checks have no deep top targets
  yet.
* The ``scan_in[3]`` path into member 3 is the tightest in the flow. It is
  the release top's tightest too, and the deep outline is 225 um wider.
* Eight of the ten spare groups on the grid stand in the end strips, at
  x = 56 and 641 um, where the top has little logic besides the AHB side in
  the north-west corner. They meet every check now, but a metal change could
  use most of them only with long wires.
