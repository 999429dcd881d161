CATTAIL-FXDM interface
======================

This is what the design shows at its ports and registers. The block's function
and its derivations are in :doc:`specification`.

Top ports
---------

All core-domain outputs come straight from registers.

======================  =====  ====  =========  =====================================================
Port                    Dir    Bits  Clock      Description
======================  =====  ====  =========  =====================================================
core_clk                in     1                core clock, 960 ps
core_rst_n              in     1     async      core reset, active low
rx0_data .. rx3_data    in     198   core_clk   three blocks per cycle of member 0 to 3
rx0_valid .. rx3_valid  in     1     core_clk   the blocks of this cycle are valid
client_data             out    792   core_clk   lane *l* in bits 66l + 65 : 66l
client_valid            out    12    core_clk   lane *l* carries a client block
client_id               out    192   core_clk   lane *l* client in bits 16l + 15 : 16l
mux_ca                  out    1     core_clk   calendar acknowledged to the far end
mux_alarm               out    8     core_clk   alarms, listed below
ahb_clk                 in     1                register port clock, 2.5 ns
ahb_resetn              in     1     async      register port reset, active low
ahb_hsel                in     1     ahb_clk
ahb_haddr               in     12    ahb_clk
ahb_htrans              in     2     ahb_clk
ahb_hwrite              in     1     ahb_clk
ahb_hsize               in     3     ahb_clk
ahb_hburst              in     3     ahb_clk    ignored
ahb_hprot               in     4     ahb_clk    ignored
ahb_hwdata              in     32    ahb_clk
ahb_hready              in     1     ahb_clk
ahb_hreadyout           out    1     ahb_clk
ahb_hresp               out    1     ahb_clk    1 = ERROR
ahb_hrdata              out    32    ahb_clk
scan_en                 in     1                shift enable, 0 in functional mode
scan_in                 in     8                chain inputs
scan_out                out    8                chain outputs, 0 until chains are stitched
======================  =====  ====  =========  =====================================================

``mux_alarm`` bits:

===  ==================================================================  =====
Bit  Event                                                               Kind
===  ==================================================================  =====
0    some instance is not in frame Lock while ``CTRL.ENABLE`` is 1       level
1    some instance is not in multiframe lock while ``CTRL.ENABLE`` is 1  level
2    an OH CRC error on any instance                                     pulse
3    skew beyond ``DESKEW_DEPTH``                                        pulse
4    a member's deskew buffer overflowed                                 pulse
5    the four members' frame flags of an advance disagree                pulse
6    unexpected change of C                                              pulse
7    base revision: 0. eco and metal: ``ECO_ALARM.CAL_DISAGREE``,        level
     one cycle later
===  ==================================================================  =====

A pulse lasts one core cycle per event.

Member partition ports
----------------------

All outputs are registers. Timing budgets are given in :doc:`specification`.

===============  ====  ====  =====================================================
Port             Dir   Bits  Description
===============  ====  ====  =====================================================
core_clk         in    1
core_rst_n       in    1     synchronous reset from the top, active low
rx_data          in    198   input blocks
rx_valid         in    1
rd_data          out   198   three data blocks, held while ``rd_advance`` is 0
rd_ready         out   1     three blocks can be delivered after the next advance
rd_frame         out   1     the next advance delivers the first data of an OH frame, if ``rd_advance`` is 0 now
rd_frame_taken   out   1     the same, if ``rd_advance`` is 1 now
rd_advance       in    1     group advance from the top
rd_start         in    1     level; 0 stops the reader, its rise starts it
oh_lock          out   2     frame Lock of instance A (bit 0) and B (bit 1)
mf_lock          out   2     multiframe lock
crc_error        out   2     one-cycle pulse per failed OH CRC in Lock
oh_c             out   2     C of the last good OH block 1
oh_cr            out   2     CR of the last frame whose CRC passed
oh_ca            out   2     CA of the last frame whose CRC passed
frame_start      out   1     one-cycle pulse per member frame start
fill             out   9     words written and not yet read, 0 to 256
overflow         out   1     one-cycle pulse when a word is dropped
scan_en          in    1
scan_in          in    4
scan_out         out   4
===============  ====  ====  =====================================================

Demux partition ports
---------------------

=================  ====  ====  =====================================================
Port               Dir   Bits  Description
=================  ====  ====  =====================================================
core_clk           in    1
core_rst_n         in    1     synchronous reset from the top, active low
member_data        in    792   the four members' ``rd_data``, member *m* in bits 198m + 197 : 198m
advance            in    1     ``grp_advance``
frame              in    1     ``grp_frame``, the advance starts an OH frame
cal_next           in    1     calendar to take at the first half of an OH frame
cal_active         out   1     calendar that the schedule reads
sched_req          in    1     one-cycle table access request
sched_write        in    1     1 = write
sched_table        in    1     0 = A, 1 = B
sched_entry        in    6     entry, 0 to 39
sched_word         in    3     32-bit word of the entry
sched_wdata        in    32
sched_done         out   1     one-cycle pulse that ends an access
sched_error        out   1     with ``sched_done``: the access was refused
sched_rdata        out   32    with ``sched_done``: read data
client_data        out   792
client_valid       out   12
client_id          out   192
scan_en            in    1
scan_in            in    4
scan_out           out   4
=================  ====  ====  =====================================================

The top issues a new ``sched_req`` only after the previous access has ended.
Every access ends with ``sched_done`` 3 cycles after its request. A read uses
the SRAM in the cycle after the request, and a write uses it in that cycle and
the next, which are the cycles checked for a collision. ``sched_rdata``
changes only when a read that was not refused ends, and holds through writes
and refused reads.

Register map
------------

Addresses are byte addresses on ``ahb_haddr``. Every access is a 32-bit word.
Reserved bits read 0 and ignore writes.

=============  ==================  ====  ========  ==========================================================
Address        Register            Type  Reset     Fields
=============  ==================  ====  ========  ==========================================================
0x000 - 0x4FF  TABLE_A             RW    SRAM      entry *e* word *w* at 0x000 + 32e + 4w, *e* < 40
0x800 - 0xCFF  TABLE_B             RW    SRAM      entry *e* word *w* at 0x800 + 32e + 4w, *e* < 40
0xF00          ID                  RO    46584D31  "FXM1"
0xF04          CONFIG              RO    000401F8  [15:0] DESKEW_DEPTH in cycles (504), [23:16] RD_LAG (4),
                                                   [31:24] REVISION: 0 base, 1 eco, 2 metal (reset
                                                   value 010401F8 in eco, 020401F8 in metal)
0xF08          CTRL                RW    0         [0] ENABLE, datapath enable
0xF0C          CAL_CTRL            RW    0         [0] ARM (RW), [1] TARGET, [4] ACTIVE, [5] NEXT,
                                                   [8] CA_SENT (``mux_ca``), [9] CR_RX, [10] C_RX (RO)
0xF10          STATUS              RO    0         [0] ALIGNED, [15:8] OH_LOCK, [23:16] MF_LOCK, [31:24] C
0xF14          RX_CAL              RO    0         [7:0] CR, [15:8] CA
0xF18          FILL01              RO    0         [8:0] fill of member 0, [24:16] member 1
0xF1C          FILL23              RO    0         [8:0] fill of member 2, [24:16] member 3
0xF20          HWM01               RW    0         high-water marks of members 0 and 1; a write clears both
0xF24          HWM23               RW    0         high-water marks of members 2 and 3; a write clears both
0xF40 - 0xF5C  CRC_COUNT0 .. 7     RW    0         [15:0] OH CRC errors of instance 0 to 7
0xF60          LOCK_LOSS_COUNT     RW    0         [15:0] times an instance left frame Lock
0xF64          SKEW_COUNT          RW    0         [15:0] skew alarms
0xF68          OVERFLOW_COUNT      RW    0         [15:0] overflows of any member
0xF6C          FRAME_COUNT         RW    0         [15:0] frame mismatch alarms
0xF70          CAL_COUNT           RW    0         [15:0] unexpected changes of C
0xF74          MF_LOSS_COUNT       RW    0         [15:0] times an instance left multiframe lock
0xF80          HEADROOM_THRESHOLD  RO    0         base revision: reserved, reads 0
0xF80          HEADROOM_THRESHOLD  RW    0         eco and metal revisions: [7:0] THRESHOLD, headroom in words
0xF84          ECO_ALARM           RO    0         base revision: reserved, reads 0
0xF84          ECO_ALARM           W1C   0         eco revision: [0] CAL_DISAGREE, [7:4] headroom flag of
                                                   member 0 to 3
0xF84          ECO_ALARM           W1C   0         metal revision: as eco, and [11:8] CRC_SEEN of member
                                                   0 to 3
=============  ==================  ====  ========  ==========================================================

Three revisions of the top are delivered: ``base``, ``eco`` (two changes
made with all layers) and ``metal`` (``eco`` and a third change made in metal
only). They differ in ``CONFIG.REVISION``, in the two registers at 0xF80 and
0xF84 and in ``mux_alarm[7]``, and nowhere else at the ports or in the
register map. Software reads ``REVISION`` before it relies on a field that
only a later revision has. The revisions' behaviour is specified in
:doc:`eco`.

Instance *k* is instance A (k = 2m) or B (k = 2m + 1) of member *m*; the lowest
instance in Lock is the reference for CR_RX and C_RX. Alarm counters count
events of the matching ``mux_alarm`` bit (CRC errors per instance), stop at
0xFFFF, and are cleared by any write. ``LOCK_LOSS_COUNT``, ``MF_LOSS_COUNT``,
``CAL_COUNT`` and ``CRC_COUNT`` count, and ``mux_alarm`` bits 2 and 6 pulse,
whatever ``CTRL.ENABLE`` is. The skew alarm (bit 3 and ``SKEW_COUNT``) is
judged only while alignment is allowed (``ENABLE`` 1 and all eight instances
in Lock). A write to a read-only register is
accepted (OKAY) and changes nothing. Any other address in 0x000 to 0xFFF gets
an ERROR response.

Table entry *e* describes calendar positions 12e to 12e + 11 in lane fields
of {valid, source, client}; source *i* is position 12e + *i*, slot
((12e + *i*) div 8) mod 20 of instance (12e + *i*) mod 8, and sources 12 to 15
give a block of zeros (:doc:`specification`, Schedule). Keeping each client's
positions on ascending lanes of an entry keeps its blocks in calendar order.

``CAL_CTRL.ARM`` written 1 arms a switch to the calendar that is not
``cal_active`` (TARGET); written 0 it disarms. It reads 1 until the switch has
set ``cal_next``, by a change of C or by an alignment start that loads the
target, or is disarmed. TARGET keeps the last armed target while nothing is
armed. Writing ARM = 0 leaves ``mux_ca`` as it is, so software disarms only
while CA_SENT differs from TARGET.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Table access, ENABLE = 0
     - both tables accept reads and writes, whatever ARM and ``cal_next`` show
   * - Table access to ``cal_active``'s table, ENABLE = 1
     - ERROR, the table is unchanged
   * - Table access, ENABLE = 1, while ARM reads 1 or ``cal_next`` differs from ``cal_active``
     - ERROR for both tables
   * - Table access meets a schedule read of the same SRAM in a cycle of the access
     - the demux refuses it (ERROR), the schedule read goes on
   * - Access pending when ``core_rst_n`` falls
     - the core's answer if the core answered it before its synchronized reset took
       effect, up to three core cycles after the fall, otherwise a two-cycle ERROR. The request is
       never served after the reset, so every register is at its reset value; a table
       write may or may not have taken effect and is read back by software (design
       review R12)
   * - New access while the core is in reset
     - two-cycle ERROR
   * - First access after a core reset ends
     - served normally once the core-ready level is seen
   * - Access pending when ``ahb_resetn`` falls
     - dropped, and write data driven after the fall never reaches the core; the
       core side discards a request it has not answered, and the port sends no
       new request until the core's acknowledge of the dropped one has fallen
       (design review R12)
   * - ARM write and a change of C in the same cycle
     - the change of C is judged against the state before the write (unexpected if nothing was armed)
   * - Lock loss of any instance while aligned
     - readers stop at once; alignment restarts once all eight are in Lock again
   * - Overflow and a frame start in the same cycle
     - the overflow wins: readers stop, alignment restarts at a later frame start
   * - Write of CTRL.ENABLE = 0 while aligned
     - readers stop, ``client_valid`` is 0 from then on

Deep derivative
---------------

The deep derivative ``fxdm_top_deep`` has the ports of the ``metal``
revision, and its member partition ``fxdm_member_deep`` has the member ports
above except for one:

===============  ====  ====  =====================================================
Port             Dir   Bits  Description
===============  ====  ====  =====================================================
fill             out   10    words written and not yet read, 0 to 512
===============  ====  ====  =====================================================

Its register map is that of the ``metal`` revision, with these registers in
place of the ones of the same address:

=======  ==================  ====  ========  ==========================================================
Address  Register            Type  Reset     Fields
=======  ==================  ====  ========  ==========================================================
0xF00    ID                  RO    46584431  "FXD1"
0xF04    CONFIG              RO    000403F8  [15:0] DESKEW_DEPTH in cycles (1,016), [23:16] RD_LAG (4),
                                             [31:24] REVISION, 0 in the first revision
0xF18    FILL01              RO    0         [9:0] fill of member 0, [25:16] member 1
0xF1C    FILL23              RO    0         [9:0] fill of member 2, [25:16] member 3
0xF20    HWM01               RW    0         [9:0] high-water mark of member 0, [25:16] member 1; a
                                             write clears both
0xF24    HWM23               RW    0         [9:0] high-water mark of member 2, [25:16] member 3; a
                                             write clears both
0xF80    HEADROOM_THRESHOLD  RW    0         [8:0] THRESHOLD, headroom in words; the flag of member *m*
                                             sets when fill + THRESHOLD >= 512
=======  ==================  ====  ========  ==========================================================

``ECO_ALARM`` and ``mux_alarm[7]`` are those of the ``metal`` revision. A
release 1.1 driver would read a high-water mark of 512 through ``[8:0]`` as
0, so software reads ``ID`` first and uses the widened fields only when it
reads "FXD1". The derivative's ``REVISION`` counts its own revisions and is
not comparable with that of release 1.1.
