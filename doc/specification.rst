CATTAIL-FXDM specification
==========================

CATTAIL-FXDM takes one 800G FlexE group from the PHY adaptation and hands its
clients to the rate adapter. Four 200GBASE-R members arrive, each carrying two
interleaved 100G FlexE instances as three 66-bit blocks per cycle. The design
locks the overhead of each instance, writes every member into its own deskew
buffer, reads all four back in lockstep once the eight instances are aligned to
the latest one, and steers the twelve blocks of each cycle through a scheduled
crossbar onto a client bus of twelve tagged lanes. It is closed in ASAP7 at
1,041.67 MHz (960 ps) as three hardened levels. The ports and registers are
specified in :doc:`interface`.

Levels
------

================  ===========  ======================  ======================  ===================
Level             Module       Instances               Cells (corrected plan)  Memories
================  ===========  ======================  ======================  ===================
Member partition  fxdm_member  u_member0 to u_member3  18,500                  4 x fakeram_256x128
Demux partition   fxdm_demux   u_demux                 22,000                  2 x fakeram7_64x256
Top               fxdm_top                             11,500 own              the five partitions
================  ===========  ======================  ======================  ===================

The plan counted 52,000 unique and 115,000 placed cells. Synthesis gives
14,232 cells for the member, 17,497 for the demux and 2,699 of the top's own,
and the routed levels hold 18,440, 21,985 and 11,394 placed cells (fill, taps
and partitions aside; the top's figure is mostly its port, repeater, hold and
clock buffers), or 51,819 unique and 107,139 placed over the whole hierarchy
(runs ``route-5``, ``demux-5`` and ``top-5``). The planned sizes are corrected
to these figures: about 18,500 for the member, 22,000 for the demux and
11,500 of the top's own. Every unit is at full size, with the deskew depth
set. Every partition has one clock port, ``core_clk``. The top also has
``ahb_clk`` for the register port.

Stream format
-------------

A 66-bit block is numbered from bit 0, the first bit on the line. Bits 1:0 are
the sync header and bits 65:2 the payload, payload bit *i* being block bit
*i* + 2. A data block has ``blk[1:0] == 2'b10`` and a control block
``blk[1:0] == 2'b01``. The block type of a control block is ``blk[9:2]``.

Each member delivers three blocks per valid cycle on ``rx_data[197:0]``: the
earliest in bits 65:0, then bits 131:66, then bits 197:132. Counting blocks of
valid cycles only, block positions alternate between instance A (even) and
instance B (odd), and the first block after a core reset ends is an instance A
block. The PHY adaptation shares the core reset and restarts its streams on an
instance A block, so the interleave phase needs no search.

Each instance repeats an overhead (OH) period of 20,461 instance blocks: one OH
block followed by 1,023 rounds of its 20-slot calendar (20,460 data blocks).
Eight OH periods form one OH frame and 32 OH frames one multiframe. The
transmitter keeps the two instances of a member paired, so the OH block of
instance B follows the OH block of instance A directly. A member therefore
carries 40,922 blocks per OH period (2 OH, 40,920 data), 327,376 blocks per OH
frame, and 327,360 data blocks per OH frame, which is exactly 109,120 groups of
three. Data groups after OH removal therefore never straddle an OH frame
boundary.

Overhead fields read
~~~~~~~~~~~~~~~~~~~~

The design reads these fields and ignores the rest of the OH frame.

========  ========================  ==========  ===============================================
OH block  Field                     Bits        Meaning
========  ========================  ==========  ===============================================
1         sync header               blk[1:0]    2'b01 (control)
1         block type                blk[9:2]    8'h4B
1         C                         blk[10]     calendar in use for this OH frame (0 = A, 1 = B)
1         OMF                       blk[11]     multiframe indicator, 0 in frames 0 to 15 and 1
                                                in frames 16 to 31 of a multiframe
1         O code                    blk[37:34]  4'h5
2         sync header               blk[1:0]    2'b10 (data)
2         CR                        blk[2]      calendar requested by the far end
2         CA                        blk[3]      calendar acknowledged by the far end
3         sync header               blk[1:0]    2'b10
3         CRC-16                    blk[65:50]  CRC over blocks 1 to 3, bit 65 the MSB
4 to 8    sync header               blk[1:0]    2'b10
========  ========================  ==========  ===============================================

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021), starts at
0xFFFF, has no reflection and no final inversion. It shifts in, one bit at a
time and lowest bit first, payload bits 0 to 63 of block 1, payload bits 0 to
63 of block 2 and payload bits 0 to 47 of block 3. For each bit *b* the
register updates as ``fb = b ^ crc[15]; crc = {crc[14:0], 1'b0} ^ (fb ? 16'h1021 : 0)``.
The frame passes when the final register equals ``blk[65:50]`` of block 3.

A frame-start block is a block of the instance with the OH block 1 pattern:
control sync header, type 8'h4B and O code 4'h5.

Lock rules
~~~~~~~~~~

Each instance has its own lock machine with three states.

* **Hunt.** The first frame-start block of the instance sets the expected OH
  position (the OH period restarts there, at OH block 1) and enters Verify.
* **Verify.** Every expected OH block position is checked: OH block 1 must be a
  frame-start block and OH blocks 2 to 8 must carry the data sync header. Any
  miss returns to Hunt. A good OH block 1 one OH frame after the first one
  enters Lock, so lock comes one OH frame after the first frame start.
* **Lock** (``oh_lock`` = 1). The same checks go on. A second bad OH block
  with no good OH block 1 since the first returns to Hunt. Only OH block 1 clears
  the count, because OH blocks 2 to 8 are checked by their sync header alone and
  a stream that slipped by a block would still pass them.

Multiframe lock (``mf_lock``) is gained at a good OH block 1 whose OMF differs
from that of the previous good OH block 1, once the instance is in Lock (or
enters Lock at that block); the frame number within the multiframe is then 0
or 16 by the new OMF. In multiframe lock every OH block 1 is compared with the
OMF that the frame number predicts; two consecutive mismatches, or leaving
Lock, clear ``mf_lock``.

C is taken from every good OH block 1 seen in Verify or Lock, unchecked,
because its CRC arrives two OH periods later. CR and CA are taken at OH block 3
and only when the CRC of that frame passes. A failed CRC in Lock pulses
``crc_error`` for one cycle and leaves CR and CA unchanged. The CRC is checked
at OH block 3 even when that block ends Lock.

Member partition
----------------

Input and classifier
~~~~~~~~~~~~~~~~~~~~

The input register takes ``rx_data`` and ``rx_valid`` with no logic before it.
The classifier tracks each instance's position, marks every block that sits on
an expected OH position of an instance in Verify or Lock, and marks the OH
block 1 of instance A. A member's frame start is that OH block 1 of instance A
while instance A is in Lock; the member pulses ``frame_start`` for it a fixed
number of cycles after the block enters, and records where the block is
written (word address and block index in the word). While the core is in
reset, ``rx_valid`` is ignored.

Deskew buffer
~~~~~~~~~~~~~

The packer collects six blocks (two valid cycles) into one 512-bit word: six
blocks of 66 bits, a drop tag per block, and the word's count of kept blocks,
frame flag and the rank of the frame's first data block. The word is written
across the four 256x128 SRAMs, stored by bit as the floorplan section explains. Writes use even cycles and reads odd
cycles of a free-running phase bit, so one single-port set serves both; a
completed word waits at most one cycle for its slot. The buffer holds 256 words,
or 512 cycles of input.

The write pointer runs whenever a word is written, whether or not the reader
runs. ``fill`` is the number of words written and not yet read while the reader
runs, and 0 while it is stopped. When a word is due to be written while ``fill``
is 256, the word is dropped, ``overflow`` pulses for one cycle and the reader
stops until the top starts it again.

Reader
~~~~~~

The reader is stopped while ``rd_start`` is 0. In the cycle in which
``rd_start`` rises, it loads its read position from the most recently recorded
frame start, so the first group it delivers is the first data of that OH
frame. It reads one word per read slot into a repack buffer, drops blocks with
an OH tag and the blocks ahead of the frame start in the first word, and
delivers three data blocks per advance.

The read lag ``RD_LAG`` is 4 cycles. A word is read only after the two words
that follow it have been written, which is at least 4 cycles after its own
write. The lag is held in words, so an input gap stops the reader rather than
shortening the lag (design review R1).

``rd_ready`` is a register. When it is 1 in cycle *t*, the reader can deliver
three data blocks whatever happens on ``rd_advance`` in cycle *t*. The top
answers with ``rd_advance`` in cycle *t* + 1, and the reader then loads the
three blocks into ``rd_data`` at the end of cycle *t* + 1, so they appear in
cycle *t* + 2. ``rd_data`` holds while ``rd_advance`` is 0. A reader never
raises ``rd_ready`` while stopped.

``rd_ready`` in cycle *t* is computed before the reader sees ``rd_advance`` of
cycle *t*, which answers the offer of cycle *t* - 1. Which group the next
advance delivers therefore depends on that answer, and the reader registers
two frame flags beside ``rd_ready``: ``rd_frame`` is 1 when the group that the
next advance delivers is the first data of an OH frame, given that
``rd_advance`` is 0 in cycle *t*, and ``rd_frame_taken`` is the same flag given
that ``rd_advance`` is 1 in cycle *t*. The top, which knows that answer in
cycle *t*, takes one of the two (see Group alignment). A reader therefore
offers groups back to back across a frame boundary, and needs no stall there
(design review R10).

While stopped, a reader keeps its repack queue filled from the most recent
frame start, with ``rd_ready`` at 0, so that the latest member starts without
losing read slots.

Repack queue
~~~~~~~~~~~~

The repack queue holds seven groups of three blocks, 21 blocks. A landed word
joins it only if it fits, which the reader judges a cycle ahead. The queue as
the next cycle finds it, plus the next word to land (counted at its kept
blocks if the tag copy holds it, at six otherwise), must fit in the 21 slots,
and when it does not, the reader gives up the read slot. The queue therefore
never holds more than 21 blocks, and the size decides how many read slots a
reader gives up and how low its queue runs.

The rates are these. A member writes three blocks a cycle, one word every two
cycles, and a reader reads at most one word per read slot, also every two
cycles. A reader more than 16 cycles ahead of the latest member (a far
reader) no longer finds its next words in the tag copy, and it reads exactly
as fast as its writer writes, so every read slot that it gives up while the
group runs stays in its deskew buffer as one more word. The group takes three
blocks from every reader at each advance. A word brings six blocks, or four
when it holds the member's OH pair, two blocks per OH period. The latest
member runs a group short at its own OH pair and withholds ``rd_ready`` for a
cycle, and the group pauses, two pause cycles in three OH periods (the 5.3
per OH frame of the throughput). Between OH pairs a running queue swings
over six values, one word in and two groups out every two cycles, and its own
OH pair and the group's pause move it by -2 and +3 blocks.

While stopped, a reader refills from the record. Its first word keeps the
data behind the frame start, 4, 2 or 0 blocks when the OH block 1 sits at
block 0, 2 or 4 of its word (the frame rank, always even because the frame
start is an instance A block), and whole words follow while they fit. The
stopped queue therefore holds 16, 20 or 18 blocks. The first advance comes 5
to 8 cycles after ``rd_start`` rises, once the latest member's first word has
landed, and a far reader, full from its refill, gives up two or three read
slots meanwhile. From then on a far reader's queue, with its landed word,
falls at most 7 blocks below its refill, so a reader of frame rank 0 falls
to 9 blocks at the lowest. Its ``rd_ready`` needs exactly 9 there, the group
leaving in the cycle and two more for back-to-back offers.

The high-water mark comes with a far reader of frame rank 4 and the latest
member at frame rank 0. The far reader stops at three whole words. The
latest member's first word keeps four blocks, so it offers one group and then
has one block left, and the group pauses in the cycle after its first
advance. The far reader's landed word, which had waited for room, joins in
that pause. With the far reader 504 cycles ahead and its words written in
the cycle in which they complete, and cycles counted from the first in which
the readers deliver:

=====  =======  ==========================  =============================
Cycle  Advance  Far reader, queue + landed  Latest reader, queue + landed
=====  =======  ==========================  =============================
1 - 4  no       18 + 6                      0
5      yes      18 + 6                      0 + 4
6      no       15 + 6                      1
7      yes      21                          1 + 6
8      yes      18                          4
=====  =======  ==========================  =============================

The queue is full, yet no read slot is given up for it, since the advances
of cycles 7 and 8 make room for the word in flight. A far reader gives up at
most one read slot after the first advance, at the first or second OH pair,
and none after that.

The rate model runs every member's packer, pointers and reader counts cycle
by cycle, and the top's group advance. It reproduces the deskew high-water
marks of the bench's errors run at a skew of 504 (252, 153, 2 and 78 words)
and the overflow of that run with five groups (``model/rates.py --check``). Its sweep (``model/rates.py
--repack-sweep``, and ``--slots 18`` for six groups) runs one member against
the latest member over every skew from 0 to ``DESKEW_DEPTH``, every pair of
frame ranks and both write phases, for three OH periods after the start,
9,090 cases:

================================================  ==============  ==============
Figure                                            Seven groups    Six groups
================================================  ==============  ==============
Queue high-water mark                             21 blocks       18 blocks
Stopped queue, most                               20 blocks       18 blocks
Far reader's low-water mark, with landed word     9 blocks        7 blocks
Cases in which a member 2 or more cycles ahead    0               2,937
withholds ``rd_ready`` after the first advance
Read slots given up while delivering, most        4               4
Read slots given up after the first advance       1               1
Earliest member's fill at a skew of 504, most     253 words       253 words
================================================  ==============  ==============

The high-water mark of 21 blocks is reached at every skew from 7 to 504
cycles in both write phases (and at 6 in one), whenever the reader's frame
rank is 4 and the latest member's is 0. Closer to the latest member a reader
is held by the read lag. At seven groups no member more than a cycle ahead
of the latest ever withholds ``rd_ready`` after the first advance, so the
group pauses for the latest members alone, and one member against the latest
stands for a group of four. A far member against two late members, 0 to 2
cycles apart, in 648 cases of the same sweep gives the same figures. The
reader asserts that its queue never holds more than 21 blocks
(``a_queue_bound``).

The margin against seven groups is therefore none at either end. At the top
the queue fills to its size, which is harmless because the fit test holds
the landed word back and the read slots given up stay within the deskew
depth (253 of 256 words at a skew of 504). At the bottom the refill of frame
rank 0 leaves exactly the 9 blocks that ``rd_ready`` needs. With six groups
a far reader's queue falls to 7 blocks and it withholds ``rd_ready``, so the
group also pauses for members far from the latest. With five groups a group
of four like the errors run's overflows at the full deskew depth.

The bench's errors run aligns at this high-water mark in both write phases.
The latest member has its frame start at block 0 of its word and the other
three, 157 to 504 cycles ahead, at block 4. The group aligns once, every member
then pauses for one cycle while the group is stopped, and it aligns again in
the other write phase. Every block must reach the client bus in the three OH
periods after each alignment, with no overflow. A stream that starts *lead*
blocks ahead of frame 15 has frame rank (*lead* + 4 (*f* - 15)) mod 6 at
frame *f*.

Group alignment
---------------

Alignment is allowed while the datapath enable ``CTRL.ENABLE`` is 1 and all
eight instances are in Lock. The alignment controller keeps, for each member,
the number of cycles since its last ``frame_start`` (saturating at 65,535).
When a ``frame_start`` arrives and all four ages are at most ``DESKEW_DEPTH``,
the four frame starts belong to one OH frame and lie within the tolerance: the
controller raises ``rd_start`` to all four readers in the next cycle, and loads
``cal_next`` with the C of the lowest-numbered instance. When a ``frame_start``
arrives, all four ages are below half an OH frame (54,562 cycles) and some age
is above ``DESKEW_DEPTH``, the skew alarm pulses and the controller waits for
the next OH frame. The group is then aligned (``STATUS.ALIGNED``). The first
alignment after lock comes at the OH frame whose OH block 1 brings the last
instance into Lock, or at the next one.

The top registers ``grp_advance`` as the AND of the four ``rd_ready`` flags and
``grp_frame`` beside it from member 0: in a cycle in which ``grp_advance`` is 1
it takes member 0's ``rd_frame_taken``, otherwise its ``rd_frame``. The four
frame flags are selected in the same way and registered beside it, and the
frame mismatch alarm pulses when ``grp_advance`` is 1 and the four flags behind
it disagree. Both registers fan out to the four readers and the demux, which
use them in the cycle in which they arrive, so the group advance takes two
cycles.

The controller drops ``rd_start`` for at least one cycle and starts over when
the enable is cleared, an instance leaves Lock, a member overflows, or the four
frame starts of a later OH frame span more than ``DESKEW_DEPTH`` (skew alarm).
While the group is not aligned no advance is issued, so ``client_valid`` is 0.

Demux partition
---------------

The demux receives ``member_data[791:0]``, the four members' ``rd_data`` with
member *m* in bits 198m + 197 to 198m. Block *i* = 3m + p (p = 0 to 2 within a
member's group) is ``member_data[66i+65:66i]``.

Calendar order
~~~~~~~~~~~~~~

Instance *k* is instance A (*k* = 2m) or B (*k* = 2m + 1) of member *m*. The
group's calendar runs slot by slot: slot *s* of instance 0, then slot *s* of
instances 1 to 7, then slot *s* + 1 of instance 0, and so on. Slot 19 is
followed by slot 0 of the next round, and every OH period starts at slot 0.
Calendar position *n*, counted from the first data of an OH frame, is
therefore slot (*n* div 8) mod 20 of instance *n* mod 8. The client bus carries
the positions in this order, twelve per output: each output holds the next
twelve positions, and its schedule entry places them on lanes (design review
R9).

A member's data groups do not follow this order. Counting the data groups of
an OH frame from 0, groups 2j and 2j + 1 of a member form a pair that holds
three slots of both its instances: with *s* = 3j mod 20, the even group carries
A(s), B(s) and A(s+1) in positions 0 to 2, and the odd group B(s+1), A(s+2)
and B(s+2). The 24 blocks of a pair over the four members are calendar
positions 24j to 24j + 23. The first twelve, the first half, are all of slot
*s* and slot *s* + 1 of instances 0 to 3, and need B(s+1) of members 0 and 1
from the odd groups. The second half is slot *s* + 1 of instances 4 to 7 and
all of slot *s* + 2, and needs A(s+1) of members 2 and 3 from the even groups.
No output can be formed from one group, so the demux keeps each even group
until the odd group of its pair arrives and then delivers both halves in
consecutive cycles. An OH period holds 13,640 data groups, an even number, so a
pair never straddles an OH block, and a frame's first group always starts a
pair.

Schedule
~~~~~~~~

A schedule table has 40 entries of 256 bits, one per output half. Entry *e*
describes calendar positions 12e to 12e + 11 of the 480-position schedule
period (three calendar rounds, 20 pairs). Entry bits 21l + 20 to 21l describe
output lane *l* (0 to 11):

====================  ===================================================
Bits                  Field
====================  ===================================================
21l + 15 : 21l        client identifier, driven on ``client_id[16l+15:16l]``
21l + 19 : 21l + 16   source *i*: calendar position 12e + *i*, that is slot
                      ((12e + *i*) div 8) mod 20 of instance (12e + *i*) mod 8;
                      12 to 15 give a block of zeros
21l + 20              valid
====================  ===================================================

Bits 255:252 are stored and read back, with no effect. Within one output the
rate adapter takes lane 0 first, so a table that keeps each client's
positions on ascending lanes delivers every client's blocks in calendar order,
whatever its slots.

The demux counts advances in pairs: an advance with ``frame`` = 1 starts a
pair, and every other advance alternates between the even and the odd group.
At the odd advance of a pair the schedule reads the entry of the first half,
and in the next cycle that of the second half. The first half of a pair whose
even advance came with ``frame`` = 1 reads entry 0 of the calendar in
``cal_next`` and makes that calendar ``cal_active``; every other half reads the
entry after the previous one (39 wraps to 0) of ``cal_active``. Because an OH
period holds 6,820 pairs (341 schedule periods of 20), the counter stays in phase with
the calendar across OH removal. An even group whose odd partner never comes,
because the readers stopped, is not delivered.

Pipeline, counted from the cycle *t* in which the odd advance of a pair is 1 at
the demux. Its even advance came at least one cycle before, and the even
group has waited in the even register since.

=======  ===========================================  ===========================================
Cycle    Data                                         Schedule
=======  ===========================================  ===========================================
t        members load the odd group                   SRAM read of the first half's entry
t + 1    odd group at the demux ports                 SRAM read of the second half's entry
t + 2    even register: first half; odd register:     first half's select registers, replicated
         second half                                  per slice group
t + 3    first crossbar stage (8:1 by register and    position select delayed; second half's
         member), first half                          select registers
t + 4    client output registers (3:1 by position),   ``client_valid``, ``client_id`` of the first
         first half; first stage, second half         half
t + 5    client output registers, second half         ``client_valid``, ``client_id`` of the second
                                                      half
=======  ===========================================  ===========================================

At the end of cycle *t* + 1 the odd register takes the odd group with its
position 0 blocks of members 0 and 1 replaced by the even register's position
2 blocks of members 2 and 3, and the even register takes those two odd blocks
in their place. The even register then holds the twelve blocks of the first
half and the odd register those of the second half, and the crossbar selects
among the 24 blocks by register, member and position. The next odd advance
comes at *t* + 2 at the earliest, so the halves of two pairs never meet.

The crossbar is bit-sliced: slice *b* holds bit *b* of all 24 register blocks
and produces bit *b* of all twelve lanes. In cycle *t* + 4 (first half) or
*t* + 5 (second half), lane *l* shows ``client_valid[l]`` = the entry's valid
bit, ``client_id`` = its client field and ``client_data`` = the block at the
source position. In a cycle without a half, ``client_valid`` is 0 and
``client_data`` and ``client_id`` hold their previous values.

An assertion in the demux checks that ``cal_next`` has been stable for two
cycles whenever the first half of a frame takes it (design review R1).

Table access
~~~~~~~~~~~~

The top passes each table access to the demux (``sched_*``). The 64x256 SRAM
has no write mask, so a word write is a read, a merge of the 32-bit word and a
write of the entry. A read returns the addressed word of the entry. The demux
refuses an access (``sched_error``) when the SRAM that it needs in a cycle of
the access is the one that the schedule reads in that cycle, so an access
never meets a schedule read at the single port. The SRAM model asserts that
read and write never meet (design review R3).

Calendar switch
---------------

The calendar controller in the top follows the lowest-numbered instance in
Lock (the reference instance). Software writes the table that is not in use,
then arms a switch (``CAL_CTRL.ARM``), whose target is the calendar that is not
``cal_active``. While armed, the controller sets ``mux_ca`` to the target when
the reference instance's CR (from a frame whose CRC passed) equals the target.
Once ``mux_ca`` equals the target, a change of the reference instance's C to
the target sets ``cal_next`` for the coming OH frame and ends the armed state.
An alignment start that loads ``cal_next`` with the target ends it too. A
change of the reference instance is not a change of C.
A change of C in any other case (nothing armed, a different target, or before
the acknowledge) leaves ``cal_next`` unchanged and pulses the unexpected
calendar alarm (design review R7). The controller keeps the C of all eight
instances.

C of the latest member reaches ``cal_next`` at the demux port 6 cycles after
its OH block 1 enters the member's input register. That member's ``grp_frame``
for the same OH frame reaches the demux later; the margin is derived below and
kept at two cycles or more, which the first ECO may use.

Register port
-------------

The AHB-Lite slave runs on ``ahb_clk``: 32-bit data, word accesses only, a
12-bit address. Every register and both tables live in the core domain. A
transfer crosses by a four-phase request and acknowledge, each through a
two-flop synchronizer, with the address, write data, read data and response
held stable while the request or acknowledge that qualifies them is up.
``ahb_hreadyout`` is low until the core side answers. A transfer with a size
other than a word or an address that is not word-aligned ends in a two-cycle
ERROR response without crossing. The core answers ERROR for an unmapped
address and for a refused table access, as :doc:`interface` lists.

Resets
------

``core_rst_n`` and ``ahb_resetn`` are asynchronous, active low, and each has its
own reset synchronizer in the top. All other logic uses synchronous resets.
The synchronizer samples its reset like any asynchronous input, because the
scan flops have no asynchronous reset, so the synchronized reset follows the
port by two clock edges in both directions. Each reset must therefore stay low
across at least three rising edges of its own clock.

* **Core reset.** The core's internal reset lasts at least 8 core cycles after
  ``core_rst_n`` rises, which is more than three ``ahb_clk`` periods, so the AHB
  side always sees it. The top registers it again for each partition. In reset
  the member inputs are ignored, the readers stop, the registers return to
  their reset values, the enable is 0 and the schedule tables keep their
  contents (SRAMs have no reset). The core-ready level, which the AHB side
  synchronizes, is 0. A request that the core answers before its synchronized
  reset takes effect, up to three core cycles after ``core_rst_n`` falls, ends
  with the core's answer (OKAY for a mapped register), and the reset then
  returns the register to its reset value. After the
  reset the core side takes no request until its synchronizer, which has no
  reset, shows the request low, so a request from before the reset is never
  served (design review R12).
* **AHB reset.** Only ``ahb_resetn`` resets the AHB side. While it is low the
  master drives IDLE, as AHB-Lite requires, no transfer is accepted and, from
  the second ``ahb_clk`` edge after ``ahb_resetn`` falls, ``ahb_hreadyout`` is 1.
  Write data driven after the fall never reaches the core, so a write whose
  data phase the reset cuts is dropped or done with its own data. The port's
  synchronized reset ends two ``ahb_clk``
  cycles after ``ahb_resetn`` rises; a transfer whose address phase falls in
  those two cycles is held with ``ahb_hreadyout`` low and served once the reset
  has ended, so the first cycle after the reset can carry a transfer. Traffic
  continues unchanged, and the core side drops a request that it has not yet
  answered.
* **AHB side during a core reset.** While the synchronized core-ready level is
  0, a pending transfer and every new one end with a two-cycle ERROR response.
  After a core reset, and after its own reset, the AHB side sends no new
  request until the core side's acknowledge reads 0 and, after its own reset,
  seven cycles have passed, which is longer than an acknowledge of a dropped
  request takes to rise and fall again at this side.

Clocks and modes
----------------

========  ===========  ==========================================  =========
Clock     Period       Source                                      Relation
========  ===========  ==========================================  =========
core_clk  960 ps       port ``core_clk``, south edge centre        main
ahb_clk   2.5 ns       port ``ahb_clk``, west edge                 asynchronous to core_clk
========  ===========  ==========================================  =========

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns on
the same ports and ``scan_en`` is 1. Scan is full, with mux-D scan flops (ASAP7
SDFH, which has only QN and no asynchronous reset). Clock gates are the LVT ICG
behind ``fxdm_clock_gate``, with the test enable tied to ``scan_en``. Chains
never mix clock domains and never end on a synchronizer's first stage.

Sizes and margins
-----------------

Deskew depth
~~~~~~~~~~~~

Four 256-word SRAMs at two cycles a word hold 512 cycles. When the group starts,
the earliest member's reader sits at its own frame start, while its writer is
ahead by the skew *s* plus the latest member's lag. The earliest buffer then
holds *s* + ``RD_LAG`` cycles of input, plus up to one word of phase between the
frame start and its word boundary, plus one word being read into the repack
buffer. All of it must fit in 512 cycles:

    *s* + 4 + 2 + 2 <= 512, so *s* <= 504 cycles.

With 504 cycles of skew the fill peaks at 253 words. The member itself reaches
its limit at 508 cycles (509 in the other write phase), so the stated depth
keeps 4 cycles in hand.

``DESKEW_DEPTH`` is therefore 504 cycles (483.8 ns at 0.96 ns a cycle), inside
the accepted range of 384 to 1,024 cycles. The planned 512 cycles (491 ns) would
overflow on every start (design review R6). The alignment measures ages in
whole cycles and an OH frame is 109,125 1/3 cycles, so a skew between 504 and
505 cycles (1,514 blocks, say) can start the group in some OH frames and stop
it with the skew alarm in others. A skew of 1,515 blocks (505 cycles) or more
raises the skew alarm at each OH frame and never starts the readers, so there
is no overflow loop.

The depth rests on the same circular-buffer scheme as the pipeline memory of
the DTMROC-S readout chip ("DTMROC-S: Deep submicron version of the readout
chip for the TRT detector in ATLAS", section II.C, Pipeline and Derandomizer),
with one write pointer per source and a read position started from a marker,
and the buffer sizes follow a rate model in the manner of "The Read-Out
Controller ASIC for the ATLAS Experiment at LHC", section 2.3.4 (ROC FIFOs
Dimensioning). The model in ``model/rates.py`` computes both.

Throughput
~~~~~~~~~~

All four members deliver 109,120 data groups in the 109,125 1/3 cycles of an OH
frame, so the group advances in at most that share of cycles. With all 160
slots in use the client bus carries 12 x 1.04167 G x 109,120 / 109,125.33 =
12.4994 G blocks/s, which meets the goal of at least 12.499 G blocks/s. The
readers stall for about 5.3 cycles per OH frame, one at a time after an OH pair.

Latency
~~~~~~~

From the latest member's input port to the client bus the limit is 18 cycles.
For a block on ``rx_data`` in cycle *c*:

==========================================================  ============
Step                                                        Cycle
==========================================================  ============
classified by the overhead unit                             c + 3
written into the deskew buffer                              c + 4 or 5
read, once the two words behind it are written              + 5
in the reader's output register                             + 2
on ``rd_data``                                              c + 12 or 13
==========================================================  ============

A group is therefore on ``rd_data`` at most 13 cycles after its last block
entered the member. The demux delivers a pair 3 cycles (first half) or 4
cycles (second half) after its odd group is on ``rd_data``. A member's six
blocks of a pair enter within three consecutive cycles, so a block of the
first half reaches the client bus at most 2 + 13 + 3 = 18 cycles after it
entered, when it came two cycles before the pair's last block. The second
half's earliest block, A(s+1) of an even group, enters at most one cycle
before the pair's last block, which bounds the second half at 1 + 13 + 4 = 18
cycles. The readers need no stall at a frame start, so this holds in every OH
period. The testbench measures the whole path on the latest member's blocks,
with each member the latest in some window, and prints the worst as
``FIGURE latency_cycles``.

Floorplan
---------

The outlines follow from the synthesis and the start utilizations. Here
utilization is standard-cell area (taps included, fill excluded) over the core
area less the macros and their halos.

============  ==========================  ==============  ====================
Level         Die (um)                    Start util.     Routing layers
============  ==========================  ==============  ====================
fxdm_member   102.17 x 109.62             53.9% (54%)     M1 to M5
fxdm_demux    152.17 x 73.98              46.2% (46%)     M1 to M6
fxdm_top      478.22 x 199.26 (2.40:1)                    M1 to M7
============  ==========================  ==============  ====================

**Member.** The four 256x128 SRAMs (16.72 x 84.0 um, which cannot turn) stand in
one row and set the width: 4 x 16.72 um of SRAM, two logic columns of 14.56 um
and four 1 um halos give a 100.008 um core. From west to east the row is SRAM 0
(mirrored), logic column A, SRAMs 1 and 2 back to back, column B and SRAM 3, so
every pin edge faces a column. The core height follows from the cell area at
54%, and what is left above and below the SRAMs makes the south strip (input
register and classifier, under the ``rx_data`` pins on the south edge) and the
north strip (read data, repack queue and output registers, under the ``rd_*``
and status pins on the north edge). M1 to M4 are blocked over the SRAMs and M5
is the member's top layer, so east-west traffic has only M2 and M4 in the
strips. The deskew word is therefore stored by bit: SRAM *s* holds bits
17s to 17s + 16 of all six blocks (SRAM 3 holds bits 51 to 65 and the tags),
and both ``rx_data`` and ``rd_data`` pins are in bit-major order (bit *b* of the
three blocks side by side). Each bit of the packer and of the repack queue then
works beside the SRAM that stores it. With the word stored by block, about 900
nets crossed the strips and detailed routing failed (run record
``member_route``).

**Demux.** The pins set the width: 996 pins on the north edge and 881 on the
south edge at 0.15 um, alternating M3 and M5, fill 150 um. Table A stands at
the west end (mirrored) and table B at the east end, both with their pin edges
towards the 66 bit-slices between them, inputs at the south and client
registers at the north. The height follows from the cell area at 46%.

**Top.** Four members of 102.17 um with 10.15 um channels make the member row.
The height is the member row, a 10.26 um channel and the demux, plus the rows
of port buffers: every ``rxN`` and ``client`` port meets a buffer of its own
between its partition pin and the die edge, in four rows under the members
and six over the demux. The stack is taller than the member row's width over
2.4, so the width is stretched to 2.4 times the height and the row leaves
strips of about 19 um at its ends. Members sit 2.43 um above the south edge,
member 0 to 3 from west to east, and the demux stands 10.26 um above the
member row at the north centre, so no channel between partitions is wider
than 12 um. Every ``rxN`` and ``client`` pin stands under or over its
partition pin, and the AHB-Lite, ``mux_*``, reset and scan pins are on the
west edge. Nothing of the top
is placed over a partition. The top crosses members on M6 and M7 and the demux
on M7 only, and its repeaters for the member-to-demux buses stand in the
channels.

Spare cells
~~~~~~~~~~~

Every level carries groups of spare cells, so that a metal-only change finds
gates beside the logic it touches. A group is fourteen cells side by side in
one row, 6.59 um long and 1.78 um2, named ``spare_<GG>_<cell>`` with a
two-digit group number per level (``spare_07_nand2_1``).

==============================  ====================  ==========================================
Cell                            Names                 Use
==============================  ====================  ==========================================
TIELOx1_ASAP7_75t_R             ``tielo``             drives every input of the group
TIEHIx1_ASAP7_75t_R             ``tiehi``             a high level for a change, output open
NAND2x1_ASAP7_75t_R             ``nand2_0 nand2_1``
NOR2x1_ASAP7_75t_R              ``nor2_0 nor2_1``
INVx1_ASAP7_75t_R               ``inv_0 inv_1``
AOI22x1_ASAP7_75t_R             ``aoi22``
OAI22x1_ASAP7_75t_R             ``oai22``
AO22x1_ASAP7_75t_R              ``ao22``              with an inverter, the 2:1 mux the kit lacks
BUFx4_ASAP7_75t_R               ``buf4``
SDFHx1_ASAP7_75t_L              ``flop_0 flop_1``     the scan flop of the design's own registers
==============================  ====================  ==========================================

The mix follows the two changes of the ECO revision, which added 219 cells
in runs ``record-1-step1`` and ``record-1-step2``: mostly RVT AND-OR gates
(27 AO32x1, 25 OA332x1, 15 AND4x1, 9 OA22x2 and 8 AO221x1 among them),
28 INVx1, 26 BUFx2 and 15 SDFHx1 flops in LVT. Closure used RVT for most
logic and LVT for the flops, and the spares do the same. A wide AND-OR gate
is rebuilt from the two-level gates of one or two groups.

Every input is tied to the group's tie-low output, the flops' D included, and
every output is left open. The flops are clocked from the ``core_clk`` root
net before the tree is built, so the tree takes them as sinks, their SE is on
the scan enable net of the design's own scan flops, and the stitching puts
them on the chains like any other flop. The groups are inserted after global
placement, at legal sites in each row's orientation, and fixed. The
combinational spares are marked dont_touch. The flops are fixed only, because
the tree builder stops on a dont_touch flop. The final stage checks that no
spare was removed, resized or moved since placement.

A few groups stand beside the control logic that a change is most likely to
touch, found by instance name. The rest stand on a regular grid over the
core, and grid points that fall on a macro or its halo are dropped. The
count is about 0.8% of a partition's cells and 2% of the top's. In the
partitions the start utilization with spares must stay within half a point
of its target on the release 1.0 outlines, which limits the demux to 12
groups (13 gave 46.501%).

===========  ======  ==========================================  ======  ===========  =================
Level        Groups  Beside control logic                        Grid    Cells        Start util.
===========  ======  ==========================================  ======  ===========  =================
fxdm_member  11      lock A, lock B, reader queue control        8       154 (0.80%)  53.91% to 54.34%
fxdm_demux   12      schedule 2, table access 1                  9       168 (0.66%)  46.19% to 46.48%
fxdm_top     18      read data 2, calendar 2, alarm counters,    8       252 (1.92%)  2.91% to 3.00%
                     capture, AHB side, mux status registers 3
===========  ======  ==========================================  ======  ===========  =================

The cell shares are of the routed levels' cells, spares aside, in run
``spares-1`` (commit eb82e13 with the spare groups). The top's utilization is
that of its free regions, for which it has no target. The member's grid of
6 x 4 points keeps the 8 that fall in its two logic columns, and the demux's
grid of 5 x 3 the 9 between its tables. The top's grid of 6 x 4 keeps the
8 points north of the members and beside the demux, and its spares keep out
of the rows and the column of the port buffers. The top's other ten groups
stand in and beside the register core and by the ``mux_*`` registers at the
west pins.

The revision number of ``CONFIG[31:24]`` comes from 16 tie cells,
``u_register_file.u_revision.g_bit[0..7].u_tie_high`` and ``u_tie_low``. They
stand fixed and held in one row from (123.7, 140.4) um, just above spare
group 00, which is the group nearest the read data registers
(``response_rdata``). A metal change of the revision then finds both levels
within a few um of the read mux. Each level's table of spares, with the revision's tie cells at the top,
is under ``views/``.

Power
-----

M1 and M2 carry follow-pin rails everywhere. The member has M5 straps at a
5.4 um pitch, which are its supply pins and cross the SRAMs' M4 rails. The
demux has M5 and M6 straps at 5.4 um with its pins on M6. The top has M6 and M7
straps in adjacent VDD and VSS pairs every 10.8 um with its pins on M7, and
joins the partitions' pins by vias from them. A member's M5 pins are only
0.12 um wide and the analysis draws each pin's current at its middle, so a
band of three M6 pairs at a 0.72 um pitch crosses the middle of the member
pins, and one M7 pair is centred on the demux, whose current enters at the
middle of its M6 pins. The static IR limit of 3% per rail is shared out as
1% inside each partition and 2% in the top, because the drops add. Each
256x128 SRAM counts 5 mW and each 64x256 SRAM 4 mW.

Clocking
--------

``core_clk`` enters on the south edge between members 1 and 2 and runs up the
channel to the top's tree. Each partition builds its own tree from its
``core_clk`` pin, with the SRAM clock pins on the register tree rather than on a
separate macro tree, so that the SRAMs are clocked with the flops around them.
The client output registers in the demux must be clocked no later than the
mean arrival at the top's registers, because the client bus has only 306 ps
inside the block. The top's tree therefore reaches the demux clock pin early,
by about the demux's own insertion delay (design review R8). The plan let the
members run later, but the ``rx`` inputs reach the member pins with no cell of
the top between and a minimum delay of 0 from the top's mean arrival, so a
late member loses its insertion delay from their hold slack (about -270 ps at
SS in the first trial). The members' clock pins are therefore reached early by
their own insertion delay too, and every register of the hierarchy switches
with the top's. The cross-level paths are timed flat by the project's own script
(:doc:`checks`).

Timing budgets
--------------

The port delays of each level follow from the cross-level budget table and are
derived in :doc:`timing`.

Deep derivative
---------------

The deep derivative carries the same group over longer routes, where the
members' paths differ by up to about 960 ns. It doubles each member's deskew
buffer to 512 words and has the function of the ``metal`` revision as RTL.
Clocks, modes, ports, the demux partition, the repack queue, throughput and
latency are those of the design above. Its levels are ``fxdm_member_deep``
and ``fxdm_top_deep``, and the top's instance names are those of
``fxdm_top``. Its constants are in the package ``fxdm_deep_pkg``.

=================  ==========================  ==========================
Figure             Release 1.1                 Deep derivative
=================  ==========================  ==========================
Buffer             256 words, 4 SRAMs          512 words, 8 SRAMs
Buffer address     8 bits                      9 bits
``fill``           9 bits, 0 to 256            10 bits, 0 to 512
``DESKEW_DEPTH``   504 cycles (483.8 ns)       1,016 cycles (975.4 ns)
Latency            18 cycles                   18 cycles
=================  ==========================  ==========================

Buffer banks
~~~~~~~~~~~~

The buffer has two banks of four 256x128 SRAMs. Bank 0 holds words 0 to 255
and bank 1 words 256 to 511, so bit 8 of a word address names its bank.
Within a bank the word is stored by bit as in release 1.1, and SRAM *s* of
each bank holds slice *s* (``g_bank[b].g_sram[s].u_sram``). A write takes the
even cycle in the bank of its address, and a read takes the odd cycle in the
bank of its address. The other bank stays disabled in that cycle.

Both banks' outputs reach the reader. The read's bank bit travels with the
read through the reader's pipeline, beside its counts, and in the cycle the
word arrives it steers a 2:1 mux on every bit in front of the landing
register, the stage that captured the SRAM output in release 1.1. No cycle
is added. The select is loaded at the same edge that starts the SRAM read,
and its buffer tree settles while the SRAMs access, so the word's path gains
only the mux and its wires.

Bank switch and wrap
~~~~~~~~~~~~~~~~~~~~

The write and read positions are 9-bit word addresses that count through
both banks. A read moves from bank 0 to bank 1 after word 255 and wraps
from word 511 to word 0 in the next read slot, with no pause, and the
writer does the same. Word numbers (the write count and the recorded frame
start) are 10 bits, one more than the address, so that a recorded word still
waiting for its slot (distance -1) stays apart from a full buffer, as the 9-bit
numbers of release 1.1 do for 256 words.

Fill and overflow
~~~~~~~~~~~~~~~~~

``fill`` is 10 bits and counts 0 to 512. The rules of release 1.1 hold with
512 in place of 256. When a word is due to be written while ``fill`` is 512,
the word is dropped, ``overflow`` pulses and the reader stops until the top
starts it again. Before a start the writer never waits, so a 513th unread
word overwrites the one at the read position. The read lag, the reload at a
record and the stop rules are unchanged.

The top registers the four 10-bit fills on arrival and shows them, and the
10-bit high-water marks, in ``FILL01`` to ``HWM23``. The headroom threshold
is 9 bits, and the flag of member *m* sets when fill + THRESHOLD >= 512.

Deskew depth of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The depth is derived as for release 1.1 (Deskew depth). Eight 256-word SRAMs
at two cycles a word hold 1,024 cycles, and the earliest buffer must take the
skew *s*, the read lag, up to one word of phase and one word being read:

    *s* + 4 + 2 + 2 <= 1,024, so *s* <= 1,016 cycles.

``DESKEW_DEPTH`` of the derivative is therefore 1,016 cycles (975.4 ns at
0.96 ns a cycle), inside the accepted range of 384 to 1,024 cycles. The
alignment compares the members' ages with 1,016, so a skew between 1,016 and
1,017 cycles can start the group in some OH frames and stop it with the skew
alarm in others, and a skew of 3,051 blocks (1,017 cycles) or more raises the
skew alarm and never starts the readers.

The rate model's sweep of the derivative (``model/rates.py --deep
--repack-sweep``, 18,306 cases over every skew from 0 to 1,016, and 648 with
two late members) gives every queue figure of the release 1.1 table
unchanged: a high-water mark of 21 blocks, a stopped queue of at most 20, a
far reader's low-water mark of 9 and at most 4 read slots given up. The
earliest member's fill at a skew of 1,016 peaks at 509 words, three below
the buffer, as 253 is at 504 cycles in release 1.1. ``model/rates.py --deep
--check`` checks the worst case (frame ranks 4 and 0) against both figures.

Latency of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The path from input to client bus keeps every cycle of the Latency table,
since the bank mux sits inside the existing landing stage. The limit of 18
cycles holds unchanged, with the repack queue's worst alignment giving 18.

Identification
~~~~~~~~~~~~~~

A release 1.1 driver would read a full buffer's fill of 512 through
``[8:0]`` as 0, so software must know the derivative before it reads a
widened field. ``ID`` reads "FXD1" (0x46584431), ``CONFIG.REVISION`` counts
the derivative's own revisions from 0, driven from tie cells as in release
1.1, and ``CONFIG.DESKEW_DEPTH`` reads 1,016. The register map is given in
:doc:`interface`.

Layout of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outlines follow from its synthesis as release 1.1's do. The
demux is release 1.1's layout, unchanged.

================  ==========================  ==================  ============
Level             Die (um)                    Start util.         Layers
================  ==========================  ==================  ============
fxdm_member_deep  95.04 x 203.58              53.89% (54%)        M1 to M5
fxdm_top_deep     703.728 x 293.22 (2.400:1)                      M1 to M7
================  ==========================  ==================  ============

**Deep member.** The eight SRAMs stand in two rows that divide the word by
bit slice. The south row holds both banks of slices 0 and 1 and the north
row both banks of slices 2 and 3, each row in release 1.1's order (SRAM
mirrored, column, two SRAMs back to back, column, SRAM), so every logic
column faces both banks of one slice with its bank mux. The input register
stays in the south strip under the ``rx_data`` pins and the output registers
in the north strip under the ``rd_*`` pins, both in bit-major order. A middle
strip between the rows carries the wires between the west and east halves,
and the repack queue's control is fenced into it. The columns are 7 um wide,
with halos of 3 um beside the SRAMs and 2.16 um above and below. The planned
core of 89 x 194 um came out at 92.88 x 201.42 um, 8% more, because the
halos hold no cells. The start utilization is 54.34% with its 168 spare
cells (12 groups). The trial of the planned rows, with its congestion map,
is in the run record "Deep member floorplan and global-route trial".

**Deep top.** The stack of port strips, member row, 10.26 um gap and demux
is 293.22 um tall, and the die is 2.4 times as wide. The four members stand
2.43 um above the south edge with channels of 10.368 um, and the demux is
centred 10.26 um above the member row. The pin edges are those of
``fxdm_top``. The register core and the AHB side stand in regions that the
floorplan finds from the placed demux and the die, and the spare keep-outs
follow the port buffers' rows and columns. The top carries 280 spare cells
(20 groups), each group in the emptiest rows within 15 um of its point. Its
clock tree reaches each partition pin early by that partition's insertion,
with root stages for the deep member's 352 ps at SS.

**Power.** Sign-off's power analysis of the deep member's workload (run
signoff-49) gives 70.6 mW, 63.6 mW of it in the eight SRAMs (about 7.95 mW each from their
Liberty at this activity, above the 5 mW that each counts at least) and
7.0 mW of logic. Release 1.1's member gives 38.1 mW on the same basis (run signoff-47), 31.8
mW in its SRAMs, so the plan's 59 mW, which took 18 mW of it for logic,
was low. The partitions then draw about 4 x 70.6 + 27.1 = 310 mW, and each
deep member supply pin of the top carries about 5.6 mA. The top's band of M6
pairs across the middle of the member supply pins has four pairs instead of
release 1.1's three. The IR drop shares are release 1.1's, 1% in each
partition and 2% in the top.

Verification
------------

The Python reference model in ``model/`` generates member streams with OH,
computes the expected client bus from the tables, and sizes the buffers. The
self-checking testbench in ``tb/`` is written from this specification, compares
the client bus with the model's expectation block by block, and has at most
twelve runs. The sustained workload runs four members at full rate with all
160 slots in use, measures over at least two OH periods, and prints
``FIGURE client_gblocks_per_s`` and ``FIGURE latency_cycles``.
