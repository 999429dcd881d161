# CATTAIL-FXDM

CATTAIL-FXDM is an 800G FlexE group deskew and calendar demultiplexer. It takes
four 200GBASE-R members, each carrying two interleaved FlexE instances as three
66-bit blocks per cycle, locks the overhead of all eight instances, aligns them
through one deskew buffer per member, and steers the twelve data blocks of each
cycle through a scheduled crossbar onto a client bus of twelve tagged lanes. It
is built in ASAP7 at 1,041.67 MHz (960 ps) as a top with two hardened
partitions: the member partition, placed four times, and the demux partition.
Three revisions of the top are delivered on one base. The `eco` revision adds
a calendar switch agreement check and deskew headroom flags as two ECOs on the
base's routed database, and the `metal` revision adds a CRC seen flag per
member to `eco` in metal alone, on the spare cells that every level carries
(ECO and metal revisions, in doc/). `CONFIG.REVISION` reads 0, 1 and 2 in the three.
Release 2.0 adds a deep derivative, `fxdm_top_deep`, whose members hold
twice the skew (section "Release 2.0: the deep derivative" below), and
release 2.1 mends three faults of the top's own logic in every revision and
the derivative, with the tops laid out again (section "Release 2.1").

![Top level after routing](doc/images/fxdm_top.png)

The picture is the routed base top of run `record-6` (built at a0e1c06, made by
`make gds-fxdm_top readme-picture`): the four members along the south edge, the
demux at the north centre, the register core west of the demux's south-west
corner, the top's own logic, spare groups and repeaters in the channels, and
the rows of port buffers along the south and north edges.

## Release 2.1

Release 2.1 mends three faults in the top's own logic, which driving the
ports of every revision and of the derivative brought out, and makes the
documents say what the block does on ten points that they got wrong or left
open. The mends are in rtl/ and in the patches (f39dbef):

| Fault | Mend | Test (bench run) |
|---|---|---|
| `ahb_resetn` acts only through its two-flop synchronizer, so for two edges after its fall the AHB slave runs on: a write cut in its data phase took the HWDATA that the master drives in reset, and `ahb_hreadyout` rose only at the third edge | the write data is taken on leaving the data phase and the request rises two edges later, once the synchronized reset has caught up with that edge; `ahb_hreadyout` is forced high from the edge at which the synchronized reset falls | a word write to a table word or `HEADROOM_THRESHOLD` cut by the reset at four phases of its first data cycle, with 5A5A5A5A on HWDATA in reset, must read back its old value or its own; the AHB monitor holds `ahb_hreadyout` 1 and HRESP OKAY from the second edge after each fall (regs, and every AHB reset of the errors run) |
| an armed switch whose target an alignment start loaded into `cal_next` stayed armed, so both tables refused every access | an alignment start that loads the armed target ends the switch (base, and the agreement of patch 01) | a switch to B armed before Lock, with the far end already on B, must read ARM 0 after the alignment, and table A must take a read and a write (errors) |
| a core reset cleared `response_error` while the AHB side could still be decoding it | `response_error` keeps its value, as `response_rdata` does | a read of 0xE00 cut by the shortest core reset at 24 positions of the fall must end in ERROR every time (regs) |

Each access of the register port takes two `ahb_clk` cycles more than
before. The bench records its `mux_alarm` traces again from the mended RTL,
and the workload's client latency now reaches 18 cycles, the specification's
limit, where it read 17. We take this to come from the longer accesses at
the workload's start, which move its streams' phase against the readers;
it was not traced further. The
partitions' RTL and layouts are unchanged. The base top was laid out again,
the two ECO steps and the metal change were made again on it by the same
scripts and patches, and the deep top was laid out again. No ECO script,
patch or metal change went out of use; the patches as release 1.1 and 2.0
applied them are those of 2755a64.

The figures of release 2.1 come from run `record-6` (its record, "Run
record-6", is in runs/, with excerpts of every sign-off report in
runs/excerpts/, `*_record6.txt`). The layouts were built by make at a0e1c06
(whose layout inputs equal the final commit's) on an empty build folder of a
new machine at the pinned 4 threads, and every level was then signed off
with `--record` at ee442e4, one at a time, partitions first:

| Figure | fxdm_member | fxdm_demux | fxdm_member_deep | fxdm_top | `eco` | `metal` | fxdm_top_deep |
|---|---|---|---|---|---|---|---|
| Run | signoff-60 | signoff-61 | signoff-62 | signoff-63 | signoff-66 | signoff-65 | signoff-67 |
| Verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup at SS | +28.8 ps | +10.1 ps | +36.4 ps | +72.7 ps | +75.1 ps | +66.6 ps | +26.3 ps |
| Hold at FF | +12.5 ps | +12.2 ps | +11.3 ps | +13.2 ps | +13.2 ps | +13.2 ps | +15.4 ps |
| Static IR drop (limit 1% partition, 2% top) | 0.46% | 0.33% | 0.52% | 0.86% | 0.86% | 0.86% | 1.59% |
| Power (TT, workload) | 38.4 mW | 27.1 mW | 71.0 mW | 184.4 mW | 183.9 mW | 183.9 mW | 314.5 mW |
| Mutants, all / control | 27/30, 20/20 | 30/30, 20/20 | 27/30, 20/20 | 29/30, 19/20 | 29/30, 19/20 | 29/30, 19/20 | 28/30, 18/20 |
| Coverage, lines / branches | 100%, 100% | 100%, 100% | 100%, 100% | 99.2%, 98.8% | 99.2%, 98.8% | 99.2%, 98.8% | 99.2%, 98.8% |
| Bench, all runs (32 s asked, 40 s advised) | 14.8 s | 30.1 s | 30.5 s | 30.9 s | 23.7 s | 33.9 s | 35.9 s |
| Placed cells (the top's own) | 19,433 | 25,572 | 21,271 | 12,925 | 13,063 | 13,063 | 12,431 |
| Change against its start | | | | | 213 cells added, 76 removed, none moved or resized, 1,063 nets rerouted (step 1: 53 added, 10 removed; step 2: 165 added, 70 removed) | no cell added, removed, moved or resized, 25 spares used, 53 nets rerouted | |
| Sign-off run time | 8 min | 8 min | 12 min | 17 min | 16 min | 20 min | 85 min |
| Release bars (`--release`, release-3) | PASS, record equal (signoff-68) | PASS, record equal (signoff-69) | PASS, record equal (signoff-70) | PASS, record equal (signoff-71) | PASS, record equal (signoff-72) | PASS, record equal (signoff-73) | not run |

The sign-off runs were started from a clone outside the work folder, where
sign-off finds no lock to compare, so their lock check reads "not
applicable"; `signoff lock` and `--only lock` of every configuration pass at
the same commit. The partitions' layouts, netlists and figures equal
record-5's but for the power and latency that the bench's workload gives
and the deep member's control mutants (20 of 20, record-5 19 of 20), and
their sign-off was run again because their benches carry the top's RTL.
Two first tries failed outside the design (record-6 gives both): the base
top before any partition had a passing run on this machine (`levels`,
`signoff-59`), and the `eco` revision with the frozen table's list of
removed base cells still naming release 1.1's (`frozen`, `signoff-64`), which
`flow/eco/frozen_except.py` wrote again from the new steps' reports.

The project's own checks pass on record-6's build for all three revisions
(`make checks checks-eco check-eco-fault checks-metal check-metal-fault`,
run beside the deep top's sign-off): the scan flush of every chain, the
four-state reset, flat timing across the levels with no negative slack at
SS and FF in both modes, the layout targets (SLVT 6.1% of the top's cells,
IR 0.86%, outline 2.400:1, channels 10.152 and 10.260 um, start utilization
and spares of the partitions as before) and the supply grid of `eco` and
`metal` equal to the base's. `check-release-hashes` finds 10 of 10 files
equal to release 2.1's table, which was written from the same build, and
its fault case is rejected. Every level rebuilt from a second empty build
folder at 05d7a6a (run `rebuild-6`) gave the same ten files byte for byte,
and the same netlist and DEF of the deep top and DEF of the deep member. `make handoff check-handoff` wrote
the folders of the three revisions (62 files each) and timed each from its
own files: 48 figures a folder, all equal to its timing reports (run
`handoff-6`). After the deep top's sign-off, `make checks-deep` passed
(flat timing with each member's registers within 7.2 ps of the top's mean
arrival, SLVT 2.6% and IR 1.59% in the deep top), and `make handoff-deep
check-handoff-deep check-faults-deep` gave the derivative's folder, 96
figures equal to its reports, with its six fault cases rejected (`handoff-7`).
The deep top's routing check gave two markers at one of its two tile sizes
and none at the other; a probe of our own around them showed the same, so
they are the tile-edge markers that the check leaves out (record-6).

### What is closed and what is open in release 2.1

Closed: the three mends in every revision and the derivative, each with a
bench test that fails on the RTL before it, the ten points of the documents
(specification, interface, integration notes and the ECO revisions), the
layout of the base, `eco`, `metal` and deep tops on the mended RTL, and
SIGNOFF PASS with recorded figures at the member, the demux, the deep
member, the base top, both ECO revisions and the deep top, whose whole
sign-off gave its first verdict (`signoff-67`, 85 min), and the release bars
of every level but the deep top.

Open:

- The release pass of release 2.1 ran in part. Run `release-3` signed off
  the member, the demux, the deep member, the base top, `eco` and `metal`
  with `--release` on the second build folder of `rebuild-6`, from the work
  folder (so with the lock check), each giving SIGNOFF PASS with every
  recorded figure equal (signoff-68 to -73). The deep top was not run at the
  release bars (its sign-off takes 85 minutes), and neither were the own
  checks and hand-offs of `make signoff SIGNOFF_ARGS=--release` on that
  folder, which did not fit in the time there was.
- The bench is not under the 32 s asked of release 2.0 in every level:
  `metal` read 33.9 s and the deep top 35.9 s, and the base top's 30.9 s
  and the partitions' 30.1 and 30.5 s leave little margin, while the same
  base bench read 15.1 s in another run on the same machine and 33.4 s in
  release-3. Every level is under the 40 s that sign-off advises. signoff/pending lists it with these
  figures.
- The new tests are narrower than the faults they stand for (Known
  weaknesses).

## Release 1.1

This section and the two after it give release 1.1, whose partitions release 2.1
keeps byte for byte and whose tops it replaces. Its figures come from run `record-4` (its
record, "Runs record-4 and release-2", is in runs/): `make signoff
SIGNOFF_ARGS=--record` of commit 37de8f1, started on an empty build folder at the pinned 4 threads, which ran through
without a stop in 2 h 48 min. In that one run it rebuilt every level and the
three revisions of the top to GDS, gave SIGNOFF PASS with recorded figures for
the member (`signoff-35`), the demux (`signoff-36`), the base top
(`signoff-37`), the `eco` revision (`signoff-38`) and the `metal` revision
(`signoff-39`), ran the project's own checks on all three revisions with their
fault cases, and built and checked the hand-off folders of the three
revisions (`handoff-3`).

The release pass `release-2`, `make signoff SIGNOFF_ARGS=--release` of the
same commit from a second empty build folder, then ran through without a stop
in 2 h 30 min: SIGNOFF PASS at the release bars for every level and revision
(`signoff-40` to `-44`), each with every recorded figure equal, the own checks
passing again and the hand-off checked (`handoff-4`). Its routed DEFs and
netlists are byte for byte those of `record-4`.

## Targets and results

Figures come from the runs named in the table; the runs are listed in
[runs/runs.csv](runs/runs.csv) and recorded in runs/, and short excerpts of
the sign-off reports are in runs/excerpts/ (`*_release.txt` for release-2). Timing is at SS (0.63 V, 100 C)
for setup and FF for hold, with 5% derates, extracted parasitics and 29/8 ps
uncertainty. SRAM figures rest on typical-only models and are estimates. The
partitions are the same in all three revisions.

| Target | Specification | Base | `eco` | `metal` | Runs | Status |
|---|---|---|---|---|---|---|
| Core clock, member | 960 ps | setup +28.8 ps, hold +12.5 ps | same partition | same partition | signoff-35 | met |
| Core clock, demux | 960 ps | setup +10.1 ps, hold +12.2 ps | same partition | same partition | signoff-36 | met |
| Core clock, top | 960 ps | setup +67.1 ps, hold +12.0 ps | setup +71.2 ps, hold +11.9 ps | setup +72.0 ps, hold +11.9 ps | signoff-37, -38, -39 | met |
| Cross-level paths, flat | no negative slack | none at SS and FF, func and shift | none at SS and FF, func and shift | none at SS and FF, func and shift | own checks in record-4 | met |
| Client throughput | >= 12.499 G blocks/s | 12.49939 | 12.49939 | 12.49939 | bench workload | met |
| Latency, latest member to client bus | <= 18 cycles | 17 in the workload, 18 in the errors run's worst-case queue alignment | same | same | bench | met |
| Deskew depth | 384 to 1,024 cycles | 504 cycles (483.8 ns) | same | same | bench errors run | met |
| Static IR drop | 1% per partition, 2% top | member 0.46%, demux 0.33%, top 0.85% | top 0.85% | top 0.85% | signoff-35 to -39 | met |
| SLVT share | <= 35% | member 2.3%, demux 0.0%, top 6.3% | top 6.3% | top 6.3% | own checks in record-4 | met |
| Outlines (locked goals) | 11,200, 11,258 and 95,291 um2 | 11,200, 11,258 and 95,291 um2 | same | same | signoff-35 to -37 | met |
| Start utilization with spares | 54% and 46%, spares within half a point | member 54.34% (53.91% without spares), demux 46.48% (46.19% without spares) | same | same | own checks in record-4 | met |
| Spare cells | about 0.8% of a partition's cells, about 2% of the top's | member 154 (11 groups), demux 168 (12 groups), top 252 (18 groups) and 16 revision ties | all free | 25 used (21 gates, 4 flops) | spare tables under views/ and in the hand-off | met, demux below plan (see below) |
| Top outline, channels | 2.4:1, <= 12 um | 478.22 x 199.26 um, 10.152 to 10.260 um | same | same | own checks in record-4 | met |
| Mutants | 85% of 30, 70% of 20 | member 27/30, 20/20; demux 30/30, 20/20; top 29/30, 19/20 | 29/30, 19/20 | 29/30, 19/20 | signoff-35 to -39 | met |
| Coverage | 90% lines and branches | partitions 100%, top 99.5% and 99.1% | 99.5% and 99.1% | 99.5% and 99.1% | same runs | met |
| Bench, all runs of a level in a whole sign-off run | under 40 s | member 27.5 s, demux 22.7 s, top 25.4 s | 32.7 s | 36.7 s | signoff-35 to -39 | met |
| Each ECO change (all layers) | <= 300 cells added, <= 1% moved | | step 1: 55 added, 10 removed; step 2: 168 added, 68 removed; none moved or resized | | record-4 steps | met |
| Change 3 (metal only) | no cell added, removed, moved or resized | | | 25 spares used (21 gates, 4 flops), 53 nets touched, 51 rerouted, no router violation; 0 cells added, removed, resized or moved | record-4 metal step, signoff-39 | met |
| Equivalence | each step proved | | both steps EQUIVALENT (own proof), sign-off's equiv passes | EQUIVALENT with all three patches (own proof), sign-off's equiv passes | own proofs on the record-4 build, signoff-38, -39 | met |
| Supply grid | unchanged from the base | | VDD and VSS equal to the base | VDD and VSS equal to the base | own checks in record-4 | met |
| Hand-off | SDC that stands alone, timed from the folder | base | `eco` | `metal` | check-handoff in record-4 (handoff-3) | met |
| Sign-off | SIGNOFF PASS at every level | member, demux, top PASS | PASS (frozen: 218 cells added, 74 removed, none moved or resized, 1,043 nets rerouted) | PASS (frozen against `eco`: no cell added, removed, resized or moved, base layers unchanged, 53 nets rerouted) | signoff-35 to -39 | met |
| Release bars | `signoff run --release` at every level | member, demux, top PASS, record equal | PASS, record equal | PASS, record equal | signoff-40 to -44 (release-2) | met |

## What is closed and what is open

Closed for all three revisions: the specification, interface, integration
notes and design review (doc/), the reference and rate models (model/), the
RTL of every unit at full size with the revision field and the three ECO
patches, the self-checking testbench with its figures, the constraints of
every level and mode, every level laid out to GDS with its spare groups, the
sign-off of every level and revision (SIGNOFF PASS in runs `record-4` and `release-2`), the
project's own checks on every revision (scan flush of every chain, four-state
reset, flat timing of the hierarchy, layout targets, and for `eco` and
`metal` the supply grid against the base), and the hand-off folders (`make
handoff`: GDS, netlists, an SDC per mode and corner written from the routed
layout that stands alone, SPEF of each corner, timing at SS and FF in both
modes, LEF and Liberty of the top and of each partition, pin order and spare
tables). `make check-handoff` times every level of each folder from the
folder's own files and gets the figures of its timing reports. The committed
pin order tables, spare tables and partition abstracts under views/ equal the
ones built, which sign-off checks.

Release 1.1 answers a reading of release 1.0 and the plan for spares and a
metal-only change (design review R18 to R21). Every level carries spare
groups, placed after global placement beside the control logic and on a
grid, and fixed (CATTAIL-FXDM specification, section Spare cells).
`REVISION` comes from a tie-high and a tie-low cell per bit beside the read mux. The `eco` revision is
remade on the new base, and `metal` is made from it by reconnecting 25 spare
cells and rerouting, with no cell added, moved or resized. Sign-off's frozen
check holds `metal` to `eco` on ports, placement, base layers, clock tree,
pins, pin order and outline, and its equivalence check pairs the RTL's
`crc_seen` registers with the spare flops without a setting. The testbench
moved the `agreement` run's cases into the workload and errors runs, so the
bench of `eco` and `metal` took 32.7 s and 36.7 s in their whole sign-off
runs of record-4 (31.0 s and 31.1 s in record-3), against 59 s that a whole
run of release 1.0 printed.

Open:

- The demux carries 12 spare groups (0.66% of its cells) rather than the
  plan's 14, because a thirteenth put start utilization at 46.501%, past half
  a point over 46%. Its setup slack fell from +32.1 ps (release 1.0) to
  +10.1 ps, the member's from +45.8 ps to +28.8 ps and the top's from
  +99.2 ps to +67.1 ps; every level still meets timing. Run `spare-timing`,
  whose record is in runs/, found no spare cell and no cell moved by one on
  the worst paths. In the partitions the loss lies within the spread of slack
  that a change of the placement density by 0.001 gives with or without
  spares. The top lost 12 to 64 ps to its own spares in three of five paired
  runs, which is open.
- The bench is under 40 s in every whole sign-off run, but not with the
  margin that the reading of release 1.0 asked for on the ECO revisions:
  `metal` took 36.7 s and `eco` 32.7 s in record-4, and 38.7 s and 31.7 s
  in release-2 (31.1 s and 31.0 s in record-3). Their workload run
  simulates 526 us against the base's 325 us, since it carries the calendar
  agreement cases, and took 17.4 s of the 36.7 s of `metal` in record-4. The
  base bench was not shortened either. A shorter bench would change the
  recorded traces of `mux_alarm` and the sign-off inputs, and so needs new
  recording and release passes, which did not fit beside this release's two.

## Release 2.0: the deep derivative

Release 2.0 adds a derivative for groups whose member skew reaches about
960 ns, twice what release 1.1 tolerates. Its top, `fxdm_top_deep`, places
four copies of its own member partition, `fxdm_member_deep`, whose deskew
buffer holds 512 words in eight `fakeram_256x128` (two banks of four, chosen
by the address's top bit, with the bank mux in the existing landing stage),
and release 1.1's `fxdm_demux`, reused from its one layout. The derivative's
RTL is `rtl/` with the ECO patches 01 to 03 and its own patches 04 and 05
(deep/), applied by make, so it carries the `metal` revision's function.
`ID` reads "FXD1", `REVISION` 0 and `CONFIG.DESKEW_DEPTH` 1,016
(CATTAIL-FXDM specification, section "The deep derivative", and design
review R22 to R26). Release 1.1's three revisions are built from the same
files as before.

![Deep top after routing](doc/images/fxdm_top_deep.png)

The picture is the routed deep top of run `record-6` (`make
readme-picture-deep`, which also reduces the deep member's picture to
doc/images/fxdm_member_deep.png, kept from record-5 since the deep member's
layout is the same): the four deep members along the south
edge with channels of 10.368 um, the demux centred above them, the register
core west of the demux and the AHB side in the north-west corner beside its
pins.

The figures of release 2.0 come from run `record-5` (its record, "Run
record-5", is in runs/, with excerpts of every sign-off report in
runs/excerpts/, `*_record5.txt`): `make signoff SIGNOFF_ARGS=--record` of
commit a694288, started on an empty build folder at the pinned 4 threads.
It gave SIGNOFF PASS with recorded figures at the member (`signoff-52`),
the demux (`signoff-53`), the deep member (`signoff-54`), the base top
(`signoff-55`), the `eco` revision (`signoff-56`) and the `metal` revision
(`signoff-57`). Every figure of release 1.1's levels equals record-4's, but
the bench times and the ECO revisions' power. The deep top's first whole
sign-off (`signoff-58`) had passed 23 checks, among them slack, electrical,
DRC, LVS, grid, power and IR drop, with no failure, when the pass was stopped at the
end of the time that this work had, 5 h 43 min after its start; routing,
the constraint checks, the record and the checks after it had not reported. The
project's own checks, the release hash check and the derivative's hand-off
were run on the same build beside the deep top's sign-off, by make with work
folders of their own (runs `record-5-checks` and `handoff-5`). So the pass
did not run through, and release 2.0 is not signed off.

Synthesis gives 14,165 cells for the deep member and 2,887 of the deep top's
own, and the routed levels hold 21,271 (deep member), 25,572 (demux) and
12,900 (the deep top's own) placed cells, fill, taps and decaps aside. That
is 59,743 unique and 123,556 placed cells in the derivative, against the
plan's 20,000 for the deep member and 12,500 of the deep top's own, so the
planned sizes are corrected to about 21,300 and 12,900.

### Targets and results of the derivative

Timing is taken as for release 1.1. The demux is release 1.1's partition,
whose figures in record-5 equal those in the table above. This table gives
release 2.0 (record-5); the deep top laid out again for release 2.1 and its
sign-off are in the table of section "Release 2.1".

| Target | Specification | fxdm_member_deep | fxdm_top_deep | Runs | Status |
|---|---|---|---|---|---|
| Core clock | 960 ps | setup +36.4 ps, hold +11.3 ps | slack check passes in signoff-58 (36 of 36 items); setup +19.4 ps, hold +13.7 ps in sign-off's slack check of the same layout (signoff-slack-deep-top-2) | signoff-54, -58 | met |
| Cross-level paths, flat | no negative slack | | none at SS and FF, func and shift; `rx` hold +54.4 ps at FF; each member's registers within 7.2 ps of the top's mean arrival | own checks in record-5 | met |
| Deskew depth | at least 1,000 cycles | 1,016 cycles (975.4 ns) | 1,016 cycles | bench errors run | met |
| Client throughput | >= 12.499 G blocks/s | 12.49939 | 12.49939 | bench workload | met |
| Latency, latest member to client bus | <= 18 cycles | 17 | 17 | bench | met |
| Static IR drop | 1% in the member, 2% in the top | 0.51% | 1.58% (VDD), 1.51% (VSS) in signoff-58's drop analysis | signoff-54, -58 | met |
| Power at the workload (TT) | plan: 59 mW a deep member | 70.6 mW, 63.6 mW of it in the eight SRAMs | not reported (signoff-58 did not finish) | signoff-54, -58 | over the plan |
| Routing layers | M1 to M5, M1 to M7 | M1 to M5 | M1 to M7 | signoff-54, -58; own checks | met |
| Start utilization with spares | 54%, spares within half a point | 54.34% (53.89% without spares) | | own checks in record-5 | met |
| Top outline, channels | 2.4:1, <= 12 um | | 703.728 x 293.22 um (2.400:1), 10.368 um | own checks in record-5 | met |
| Spare cells | as release 1.1 plans them | 168 (12 groups) | 280 (20 groups) | spare tables under views/ | met |
| SLVT share | <= 35% | 10.3% | 5.4% | own checks in record-5 | met |
| Mutants | 85% of 30, 70% of 20 | 27/30, 19/20 | 28/30, 18/20 | signoff-54, -58 | met |
| Coverage | 90% lines and branches | 100% and 100% | passes the bars, 3 points uncovered | signoff-54, -58 | met |
| Bench, all runs of a level in a whole sign-off run | 32 s (release 2.0), under 40 s | 48.5 s | 47 s | signoff-54, -58 | missed |
| Release 1.1 unchanged | netlists and routed DEFs hash equal | base, `eco` and `metal`, 10 of 10 files | | check-release-hashes in record-5 | met |
| Hand-off | SDC that stands alone, timed from the folder | the deep folder | | check-handoff-deep in record-5 | met |
| Sign-off | SIGNOFF PASS at every level | PASS | no verdict: 23 checks passed (timing, electrical, DRC, LVS, grid, power, IR drop, bench, mutants among them) before the run was stopped | signoff-54, -58 | member met, top open |
| Release bars | `signoff run --release` at every level | not run | not run | | open |

### Findings from reading release 1.1

1. Spare groups and setup slack. Run `spare-timing` (runs/, "Run
   spare-timing") compared each level's worst paths in release 1.0's and
   release 1.1's layouts. None of the twelve worst paths of any level passes
   through a spare cell, and the cells that kept their names moved 0.05 to
   0.18 um on average. The slack moved with cell delays and clock arrivals
   after the tree was built anew, within the spread that a change of the
   placement density by 0.001 gives with or without spares. The cause is no
   fault, so the released base was not laid out again. The derivative's
   groups stand in the emptiest stretch of rows within 15 um of their points
   (run `spares-deep-1` and runs/, "Deep member floorplan and global-route
   trial").
2. A missing spare table stops the hand-off with an error, which
   `check-handoff-spares-fault` and `check-handoff-deep-spares-fault` show.
3. The bench at 32 s per level in a whole sign-off run is not reached (open
   items below).
4. The deep top finds its register regions and spare keep-outs from its
   placed partitions and the die, in settings of its own
   (flow/fxdm_top_deep/, and runs/, "Deep top layout"). The release's top
   scripts are unchanged, and its netlists and DEFs hash equal to release 1.1.

### What is closed and what is open in release 2.0

Closed: the derivative's specification, register map and rate model
(doc/, model/), its RTL as patches on release 1.1's, the testbench's deep
runs with the `FIGURE deskew_cycles` measurement, the deep member's
floorplan by bit slice with its global-route trial, the deep top's
floorplan, clock branches, grid and spare groups, both levels laid out to
GDS, the own checks of the derivative (`make checks-deep`), its hand-off
folder and check, CI with the derivative, the release hash check, and
design review rows R22 to R26 with their tests (doc/, design review).
In record-5 the own checks of the derivative passed on its build, but the
IR drop item of the deep top's targets, which waits for its sign-off, and
the release 1.1 hashes were equal, 10 of 10 files.

Open:

- Release 2.0's deep top had no whole sign-off verdict: in record-5 its
  sign-off passed every check that reported (23, with no failure), but
  routing, the constraint checks and the record had not reported when the
  pass was stopped. Release 2.1 replaces that layout, and its deep top gave
  SIGNOFF PASS in record-6 (`signoff-67`), so the item is closed there.
- The release pass of release 2.0 (`make signoff SIGNOFF_ARGS=--release`
  from a second empty build folder) was not run. One pass takes about five
  hours on this machine, and only the recording pass fitted in the time
  there was. The release's bars are therefore shown for release 1.1 only
  (release-2).
- The bench is over every time asked of it. Each level's bench took 42 to
  50 s of simulation in record-5's whole sign-off runs, against the 32 s
  asked for release 2.0 and the 40 s that sign-off advises; the same bench
  took 17.9 to 38.7 s on the previous machine (release-2). Three attempts
  (run `bench-time`) found no cycle of the errors run that can go without a
  case, so the target is listed in signoff/pending with these figures.
- The outline goals of the derivative are not in its locked limits yet;
  the freeze and outlines are declared under "RTL freeze" below.
- The deep member draws 70.6 mW against the plan's 59 mW, since each SRAM
  draws about 7.95 mW at the workload's activity (CATTAIL-FXDM specification,
  section "Layout of the derivative"). The drops stay under their shares.
- The deep member's core came out 8% over the planned 89 x 194 um, because
  the SRAMs' halos hold no cells.
- The deep member's control mutant 99 (a lost reset term of the packer's
  half flag) survived in record-5. In record-6 the changed errors run catches
  it (20 of 20), but no test was written for it, so it is caught by chance
  of timing rather than by design.
- The release's flat timing fault case (`check-flat-timing-fault`, a demux
  clocked 400 ps late) fails to fail as written on a routed build: the check
  rejects the input (hold misses on the demux's registers), but the line
  that the case expects, a setup miss from the demux's client registers to
  the `client_*` pins, does not appear, because the port budgets count from
  the mean arrival, which moves with the 6,000 late registers. The case
  stays in as a listed miss and is not part of `make signoff`.
- Eight of the deep top's ten grid spare groups stand in the end strips
  beside the member row, far from most of the top's own logic.
- The flow's drop estimate for the placed deep member reads 3.88% against
  sign-off's 0.51% on the routed layout, so it does not judge the member's
  grid before routing.

## Known weaknesses

- The top-level calendar switch sweep from -8 to +8
  (`+test=workload +switches=19`, 95 s) runs outside the sign-off bench. The
  demux's own collision logic is swept at its ports in the `regs` run.
- The member's equivalence job takes values that the RTL leaves unknown as
  free.
- The member's clock pin lies on its south edge, so the top's clock branches
  run partly in the strip under the members.
- Mutants that survive in record-4 (the same as in record-3), each analysed with what was tried
  (numbers are the draw's):
  - member 5, an inverted clock on repack slot 6's clock gate: the slot loads
    half a cycle early, and a slot being loaded is never in the queue, so no
    output changes;
  - member 13, a stuck bit of the first word's rank: it matters only for a
    trimmed first word with five kept blocks, which needs instance B's OH
    block untagged at a recorded frame start, with B out of Lock, while a
    start needs all eight instances in Lock;
  - member 27, a lost reset term of instance B's lock select: it shows only
    after a member reset of one cycle, and the top holds it for at least 9;
  - top 6, a reader's offer that ignores a stopped delivery: the offer
    differs from `rd_ready` only while the reader is stopped, and at a start
    the latest member's offer is already 0, so the group's timing never
    changes;
  - top 90, a lost reset term of a reader's `output_valid`: the extra landing
    during a reset only loads registers without reset, which a later landing
    overwrites before any read; output traces at both reset parities were
    identical.
  The member's control mutant 99 (a lost reset term of the packer's half
  flag), which release 1.0 listed as a miss, is caught by the errors run in
  record-3 and record-4.
- With resets of the allowed width (three edges) the bench cannot show the
  core's wait for a low request after a core reset.
- The repack queue has no margin: its worst case fills all 21 blocks, and the
  fit test, which holds a landed word back, is what keeps it from
  overflowing. The latency reaches the limit of 18 cycles in that alignment.
- The power check of a partition takes the activity of the last copy of the
  block that the testbench elaborates, so the standalone demux is declared
  ahead of the top, where the sign-off's own help says the named instance's
  power is used.
- The workload run holds `ahb_clk` low during its long waits to save
  simulation time, so the workload power leaves out most of the 91 AHB-side
  flops' clock activity.
- The router's extraction reads the member's register paths 9 to 14 ps slower
  than sign-off's, and the top's long `scan_in` wires up to 12 ps faster, where
  sign-off gives them over 90 ps of slack.
- The ECO's frozen table lists the base cells that the changes remove by name.
  A new base layout renames its repair buffers, so the list is written again
  from the steps' reports by `flow/eco/frozen_except.py`.
- The register regions are fixed boxes for the locked outline.
- The bench holds `mux_alarm[6:0]` to traces recorded from passing runs
  (`tb/alarm_trace_*.hex`, written by `tb/alarm_trace.py` from runs with
  `+record_trace`, which skips the comparison), one for the base and one that
  `eco` and `metal` share. A change to the bench's timing must record them
  again, and a trace recorded from a faulty design would hold the fault.
  Release 2.1's traces come from the mended RTL (d78dec0).
- The tests of release 2.1's three mends are narrower than the faults. The
  AHB reset test cuts a write only in its first data cycle, at four phases
  of the fall (later cuts are left to the older AHB reset sweep). The
  calendar test arms a switch to B before Lock while the far end already
  shows B, so only the alignment start loads B; the lock loss in the middle of
  an aligned switch (the `eco` agreement path, and the base's hand-over of
  the reference instance) is not run, since it costs about two OH frames per
  revision, and `mux_ca` goes unchecked between the arming and the end of
  that case. The core reset sweep against a read of 0xE00 takes 24 positions
  of the fall at two `ahb_clk` phases, not every pairing of phases. No test
  lands a core reset in the port's CONFIRM state, so its branch for a core
  that is not ready (`rtl/fxdm_top_ahb_slave.sv`, the CONFIRM arm) is never
  reached.
- On the RTL before the mends (2755a64) the committed bench fails, but not
  at every new test: the errors run stops first at the AHB reset monitor
  (`ahb_hreadyout` 0 at the second edge after the fall, base and `eco`), and
  the regs run at the short core reset sweep's own check, which the longer
  access moved. The other tests were shown failing on that RTL in scratch
  copies of the bench with the earlier check put back: the AHB reset write
  read back 5A5A5A5A (base), the calendar case read ARM 1 after the
  alignment (base, `eco` and deep; the `metal` run stops earlier at its CRC
  seen case), and the unmapped read ended OKAY (every revision). The base's errors run differs from the ECO revisions' after its core
  reset, so the base and ECO traces differ there.
- The base bench (member, demux, base top) was not shortened. Sign-off's
  simulation time in whole runs moved by up to 7 s between two runs of the
  same design and bench: record-3 read 27.0, 29.7, 29.9, 31.0 and 31.1 s for
  the member, demux, base top, `eco` and `metal`, and record-4 read 27.5,
  22.7, 25.4, 32.7 and 36.7 s, and release-2 17.9, 24.8, 26.9, 31.7 and
  38.7 s. The `metal` revision's bench is 1.3 to 3.3 s under the 40 s bar,
  which a loaded machine can use up; a whole sign-off of release 1.0
  read up to 59 s.
- The errors run is as short as its cases allow. Its 699,909 (base) to
  741,745 (deep) cycles are six OH frames of 109,125 cycles and two windows
  of three OH periods after a realignment (one in the base). Each frame
  holds a case that needs a frame start of its own: the lock after power-on,
  the skew one cycle beyond the depth, the first alignment, the error frame,
  the frame in which 3A verifies again, and the lock after the core reset.
  The skew alarm is judged only at the last frame start of a frame in which
  all eight instances are in Lock, and the readers trail the latest member,
  so it cannot share a frame with an alignment or with a frame in traffic.
  With the machine loaded by other jobs, the workload run alone took 14.8 s
  (base) to 18.4 s (deep) of the simulation time. Run `bench-time` gives
  the errors run's phases.
- The hand-off check times each folder with the open timer that also wrote
  its timing reports, on the same parasitics, so it proves that the folder
  stands alone and that its netlist matches the layout, not the timing
  itself. Each port budget counts from the register nearest the mean clock
  arrival, which differs between corners, so the folder has an SDC per mode
  and corner. The kit's Liberty is named in the folder with its checksums and
  read from the platform, not copied.
- The layout's final slack moves by up to 43 ps in a partition and 55 ps in
  the top when the placement density changes by 0.001, with or without
  spares. In run `spare-timing` four of 32 partition runs missed setup by up
  to 5.9 ps and one missed hold at FF by 13.6 ps, so the released margins
  rest partly on the draw of the released density.
- The metal step repairs no timing: it stops if a path through a spare
  misses. In record-3 and record-4 no repair was needed (paths through the spares +196.9 ps at SS and +17.8 ps at FF).
- The spare flops count as "used" by their D, SI and output pins only, not by
  their clock or scan enable.
- The top's spare keep-out boxes for the port buffer rows are numbers for the
  locked outline.
- The member's grid groups all land in its two logic columns, and its lock A
  and lock B groups stand side by side because both locks sit together.

## RTL freeze

The RTL was frozen at commit 19ca4a2. It changed since for the second review
of the plan: the demux's pair order (0abc4e0, design review R9) and the
readers' two frame flags (18acbfe, R10), each with its reason in the commit
message. Since then the reader has gained an assertion on its repack queue
(`a_queue_bound`), which leaves the netlist unchanged, and the register file
the revision field `CONFIG[31:24]` from tie cells (b9401d3, design review
R21). The ECOs come as patches in eco/: 01 and 02 make the `eco` revision,
and 03 the `metal` revision. Release 2.1 changed the RTL of the top's own
logic at f39dbef, which mends three faults of the register port and the
calendar controller in rtl/ and in the ECO patch 01, and rebases the patches
02, 03 and the derivative's 05 on the mended files with no other change (its
commit message gives the reasons, and section "Release 2.1" above the
tests). The outlines, now locked as goals on `die_area_um2`, are:

| Level | Die (um) | die_area_um2 | Start utilization |
|---|---|---|---|
| fxdm_member | 102.168 x 109.620 | 11,200 | 54.3% with spares, 53.9% without |
| fxdm_demux | 152.172 x 73.980 | 11,258 | 46.5% with spares, 46.2% without |
| fxdm_top | 478.224 x 199.260 (2.40:1) | 95,291 | |

The derivative's RTL, `rtl/` with patches 01 to 05 applied by make, is
frozen at commit 96fa189, which added patches 04 and 05 (deep/). Its
outlines, for the derivative's limits, are:

| Level | Die (um) | die_area_um2 | Start utilization |
|---|---|---|---|
| fxdm_member_deep | 95.040 x 203.580 | 19,348 | 54.34% with spares, 53.89% without |
| fxdm_top_deep | 703.728 x 293.220 (2.40:1) | 206,347 | |

The demux is release 1.1's, with its outline above.

## Building

The test command, which CI runs through `.ci/run` (it passed in 634 s on a
clean clone of 1ba0188 with an empty HOME, beside a sign-off on a machine of
15 cores, run `ci-10`), is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks
on the top, the flow through placement of both partitions, the equivalence check of the placed
member and demux against the RTL, the early sign-off checks of every level,
and the floorplan check with its planted fault. Beside these, as a second
stream of `make -j 2`, it builds the deep derivative's RTL, runs the same
sign-off checks on the deep top, places the deep member and proves it equal
to its RTL, holds it to its floorplan with its planted fault, synthesizes the
deep top, and runs the early sign-off of the placed deep member and of the
deep top's netlist. Other targets:

| Target | What it builds |
|---|---|
| `make place-<level>` | synthesis, floorplan, scan, placement of one level |
| `make views-<level>` | a level's LEF and Liberty for the level above (`views-fxdm_top` and `views-eco` for the chip) |
| `make picture-<level>` | a layout picture (`readme-picture` and `readme-picture-deep` reduce the routed tops' and deep member's for this page) |
| `make equiv-<level>` | equivalence of the placed netlist with the RTL |
| `make pins-<level>` | a level's pin order table (`pins-eco`, `pins-metal` for the ECO revisions) |
| `make handoff` | the hand-off folder of every revision in `build/handoff/`, from the built layouts, with constraints that stand alone; a missing spare table stops it (`check-handoff-spares-fault`) |
| `make check-handoff` | each hand-off folder timed from its own files, which must give the figures of its timing reports (`check-handoff-<revision>` for one) |
| `make signoff` | every level, the three revisions of the top and the deep derivative from a clean checkout to GDS and through its whole sign-off, then the own checks of every revision and of the derivative, the release hash check, the four hand-off folders with their checks and the derivative's fault cases (`SIGNOFF_ARGS=--record` or `--release`) |
| `make release` | `make signoff` twice: first recording the figures, then at the release bars, which compare with them |
| `make check-release-hashes` | the synthesized netlists and routed DEFs of every level and revision against the latest release's table, `views/release_2_1_hashes.txt` (`check-release-hashes-fault` for its fault case, `RELEASE_HASH_BUILD` for another build folder) |
| `make checks`, `make checks-eco`, `make checks-metal` | the project's own checks of each revision (`check-faults`, `check-eco-fault` and `check-metal-fault` for their fault cases) |
| `make checks-deep` | the own checks of the deep derivative: scan flush of the deep member and deep top, four-state reset of its RTL, flat timing of the deep top and layout targets of both deep levels (`check-faults-deep` for their fault cases and the deep hand-off's) |
| `make views-deep` | the deep member's and deep top's LEF and Liberty |
| `make handoff-deep`, `make check-handoff-deep` | the deep derivative's hand-off folder in `build/handoff/deep`, made and checked as the revisions' are; a missing spare table stops it (`check-handoff-deep-spares-fault`) |
| `make eco-fxdm_top`, `make gds-eco` | the two ECO steps on the base's routed database, and the `eco` revision's GDS |
| `make metal-fxdm_top`, `make gds-metal`, `make equiv-metal` | the metal step on the `eco` revision's routed database, its GDS and its equivalence proof |

`build/` holds every result and may be a link to a scratch folder.

## Tools

The project needs the sign-off command `signoff`, which judges every level
(configurations in signoff/), and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Pictures, the GDS merge, the
hand-off constraints and timing, and everything the sign-off command runs use
OpenROAD, KLayout, Verilator and Yosys as installed on the machine, with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, timing budgets, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| eco/ | the ECO patches of the `eco` and `metal` revisions, and the script that applies them |
| sim/ | behavioural models of the SRAMs, the clock gate cell and the tie cells |
| model/ | Python reference model and rate model |
| tb/ | self-checking testbench |
| tests/cases/ | inputs that the project writes, with their generators |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, placement, clock tree and routing scripts |
| tools/ | everything that names the implementation tools |
| signoff/ | sign-off configurations and the specification's limits |
| checks/ | the project's own checks |
| runs/ | run table and run records |
| views/ | committed pin order tables, spare tables and partition abstracts, checked against the build by sign-off |
