Integration notes
=================

CATTAIL-FXDM is delivered as one hardened top, ``fxdm_top``, with its four
member partitions and its demux partition inside. The chip carries four copies,
one per 800G line group. This page lists what the chip around it has to provide
and what software has to do. Ports and registers are in :doc:`interface`.

Clocks and resets
-----------------

``core_clk`` runs at 1,041.67 MHz, the 66-bit block rate divided by three, and
enters on the south edge between members 1 and 2. ``ahb_clk`` runs at up to
400 MHz and has no phase relation to ``core_clk``. In scan shift both run at
100 MHz on the same ports with ``scan_en`` at 1.

``core_rst_n`` and ``ahb_resetn`` are asynchronous and active low. Each is
synchronized inside the top, and each resets only its own domain, so either
can be pulsed alone. The core clock must run while ``core_rst_n`` is low. The
PHY adaptation must be reset with the core and must restart each member stream
on an instance A block, because the design takes the first block after a core
reset as instance A.

Member inputs
-------------

``rxN_data`` and ``rxN_valid`` come from the FEC block next to the south edge.
Each member's pins lie under that member in bit-major order from west to east:
``rxN_data[b]``, ``rxN_data[66+b]`` and ``rxN_data[132+b]`` (bit *b* of the three
blocks) side by side, then bit *b* + 1, with ``core_clk`` between bits 32 and 33.
The inputs go straight into registers, with 430 ps of the period spent
outside.

Client bus
----------

The client bus leaves on the north edge. Its pins are in bit-major order: for
bit *b* the twelve lanes' ``client_data[66l+b]`` lie side by side, followed by
bit *b* + 1. The rate adapter decodes its client-buffer writes from the bus in
the same cycle, so the bus has 625 ps outside the block. Lanes whose
``client_valid`` bit is 0 carry no client block, and in cycles without an
advance the bus holds its last data.

Register port and software
--------------------------

Bring-up:

1. Release both resets and wait until ``STATUS.OH_LOCK`` shows all eight
   instances locked.
2. Write both schedule tables (``TABLE_A`` and ``TABLE_B``), 40 entries of
   eight words each. Every table access crosses into the core domain, so each
   takes a few ``ahb_clk`` cycles.
3. Set ``CTRL.ENABLE``. The group aligns at the next OH frame and starts on the
   calendar that the far end's C bit names.

Calendar switch: write the new calendar into the table that is not
``CAL_CTRL.ACTIVE``, then write ``CAL_CTRL.ARM`` = 1. The design acknowledges
the far end's request on ``mux_ca`` and switches at the OH frame in which the far
end's C bit changes. Both tables refuse accesses (ERROR) from the arming until
``CAL_CTRL.ACTIVE`` shows the new calendar.

An access that is pending when the core is reset ends with ERROR, and a write
may or may not have taken effect, so software reads such a register back.

Alarms
------

``mux_alarm`` and ``mux_ca`` leave from registers beside the west-edge pins with
385 ps outside. The alarm bits are listed in :doc:`interface`, and every event
is also counted in a register.
