# CATTAIL-FXDM

CATTAIL-FXDM is an 800G FlexE group deskew and calendar demultiplexer. It takes
four 200GBASE-R members, each carrying two interleaved FlexE instances as three
66-bit blocks per cycle, locks the overhead of all eight instances, aligns them
through one deskew buffer per member, and steers the twelve data blocks of each
cycle through a scheduled crossbar onto a client bus of twelve tagged lanes. It
is built in ASAP7 at 1,041.67 MHz (960 ps) as a top with two hardened
partitions: the member partition, placed four times, and the demux partition.
Two revisions are delivered. The ECO revision adds a calendar switch agreement
check and deskew headroom flags to the base revision, as two ECOs on the base's
routed database (doc/eco.rst).

![Top level after routing](doc/images/fxdm_top.png)

The picture is the routed base top of run `record-1` (commit 93bafcc, made by
`make gds-fxdm_top readme-picture`): the four members along the south edge, the
demux at the north centre, the register core west of the demux's south-west
corner, the top's own logic and repeaters in the channels, and the rows of port
buffers along the south and north edges.

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from run
`record-1` (runs/record_1.rst): a build folder that started empty, every level
of both revisions rebuilt to GDS by `make signoff SIGNOFF_ARGS=--record` with
the flow of commit 93bafcc, each level signed off and its figures recorded, and
the project's own checks and the hand-off folders built on the result. Every
level of both revisions gives SIGNOFF PASS. The pass stopped twice on the way
(the demux's power check, the ECO's slews), and each fix (8db8d90, e33b384,
8b8279d) left the layouts of the levels before it as built, so the pass went
on from the failed level on the same folder. The second pass, at the release bars (`--release`, which also
compare every figure with the recorded ones), ran on the same build folder
with the sign-off inputs of commit 8b8279d: every level of both revisions gives
SIGNOFF PASS there too (member `signoff-19`, demux `signoff-20`, base top
`signoff-21`, ECO revision `signoff-22`).

## Targets and results

Figures come from the runs named in the table; the runs are listed in
[runs/runs.csv](runs/runs.csv) and recorded in runs/, and short excerpts of
the sign-off reports are in runs/excerpts/. Timing is at SS (0.63 V, 100 C)
for setup and FF for hold, with 5% derates, extracted parasitics and 29/8 ps
uncertainty. SRAM figures rest on typical-only models and are estimates.

| Target | Specification | Base revision | ECO revision | Runs | Status |
|---|---|---|---|---|---|
| Core clock, member | 960 ps | setup +45.8 ps, hold +11.3 ps | same partition | signoff-13 | met |
| Core clock, demux | 960 ps | setup +32.1 ps, hold +11.9 ps | same partition | signoff-15 | met |
| Core clock, top | 960 ps | setup +99.2 ps, hold +13.5 ps | setup +102.7 ps, hold +11.9 ps | signoff-16, signoff-18 | met |
| Cross-level paths, flat | no negative slack | none at SS and FF, func and shift | none at SS and FF, func and shift | own check on record-1 | met |
| Client throughput | >= 12.499 G blocks/s | 12.49939 | 12.49939 | bench workload | met |
| Latency, latest member to client bus | <= 18 cycles | 17 in the workload, 18 in the errors run's worst-case queue alignment | same | bench | met |
| Deskew depth | 384 to 1,024 cycles | 504 cycles (483.8 ns) | same | bench errors run | met |
| Static IR drop | 1% per partition, 2% top | member 0.50%, demux 0.33%, top 0.85% | top 0.85% | signoff-13, -15, -16, signoff-18 | met |
| SLVT share | <= 35% | member 5.1%, demux 0%, top 6.9% | top 6.8% | own check on record-1 | met |
| Outlines (locked goals) | 11,200, 11,258 and 95,291 um2 | 11,200, 11,258 and 95,291 um2 | same | signoff-13, -15, -16 | met |
| Member and demux start utilization | 54% and 46% | 53.9% and 46.2% | same | own check on record-1 | met |
| Top outline, channels | 2.4:1, <= 12 um | 478.22 x 199.26 um, 10.152 to 10.260 um | same | own check on record-1 | met |
| Mutants | 85% of 30, 70% of 20 | member 27/30, 19/20; demux 30/30, 20/20; top 29/30, 19/20 | top 29/30, 19/20 | signoff-13, -15, -16, signoff-18 | met |
| Coverage | 90% lines and branches | 100% in the partitions, top 99.5% and 99.1% | top 99.5% and 99.1% | same runs | met |
| Each ECO change | <= 300 cells added, <= 1% moved | | step 1: 53 added, 12 removed; step 2: 166 added, 73 removed; none moved or resized | record-1-step1, -step2 | met |
| ECO equivalence | each step proved | | both steps EQUIVALENT; sign-off's equivalence on the revision | record-1 | met |
| Supply grid of the ECO | unchanged from the base | | VDD 51,775 and VSS 52,501 special shapes, all equal to the base | own check on record-1 | met |
| Sign-off | SIGNOFF PASS at every level | member, demux, top PASS | top PASS (frozen: 214 cells added, 80 removed, none moved) | signoff-13, -15, -16, signoff-18 | met |
| Release bars | `signoff run --release` at every level | member, demux, top PASS | top PASS | signoff-19 to -22 | met |

## What is closed and what is open

Closed for both revisions: the specification, interface, integration notes
and design review (doc/), the reference and rate models (model/), the RTL of
every unit at full size, the self-checking testbench with its figures, the
constraints of every level and mode, every level laid out to GDS, the
sign-off of every level (SIGNOFF PASS in run `record-1`), the project's own
checks (scan flush of every chain, four-state reset, flat timing of the
hierarchy, layout targets, and for the ECO revision the supply grid against
the base), and the hand-off folders (`make handoff`: GDS, netlists, SDC of
each mode, SPEF of each corner, timing at SS and FF in both modes, LEF and
Liberty of the top and of each partition). The committed pin order tables and
partition abstracts under views/ equal the ones built, which sign-off checks.

The closure review (design review R13 to R17) is settled. The base floorplan
keeps the register core in a region of its own, filled to 30% and clear of
the top's M6 and M7 signals, and the ECO stage routes both changes there
with no violation and moves no cell. The flow reads the top's timing within
1.5 ps of sign-off (runs/timing_correlation.rst). The repack queue's worst
case, 21 blocks of 21, is derived in the specification, swept in the rate
model, asserted in the reader and run in the bench. A standalone demux in the
testbench meets a table access at every offset from -8 to +8 of a schedule
boundary, which caught the four collision mutants that had survived. Each
ECO change stays within 300 cells, moves none, and is proved equivalent to
the RTL with its patches, step by step.

Open: no target is open. Two things were done differently from the plan,
and are stated here. The release pass ran on the build folder
of the recording pass rather than on a second empty one, because a release
run may not write the record it compares with. The recording pass itself
stopped twice and went on from the failed level on the same folder, so no
single uninterrupted `make signoff` from an empty folder has run since the
fixes; `make release` does that in about three hours at 4 threads. The ECO
revision's testbench is close to the 40 s that sign-off plans for its runs
(see below).

## Known weaknesses

- The top-level calendar switch sweep from -8 to +8
  (`+test=workload +switches=19`, 95 s) runs outside the sign-off bench. The
  demux's own collision logic is swept at its ports in the `regs` run.
- The member's equivalence job takes values that the RTL leaves unknown as
  free.
- The member's clock pin lies on its south edge, so the top's clock branches
  run partly in the strip under the members.
- Mutants that survive, each analysed with what was tried:
  - member 6, an inverted clock on repack slot 6's clock gate: the slot loads
    half a cycle early, and a slot being loaded is never in the queue, so no
    output changes;
  - member 13, a stuck bit of the first word's rank: it matters only for a
    trimmed first word with five kept blocks, which needs instance B's OH
    block untagged at a recorded frame start, with B out of Lock, while a
    start needs all eight instances in Lock;
  - member 27, a lost reset term of instance B's lock select: it shows only
    after a member reset of one cycle, and the top holds it for at least 9;
  - member 99, a lost reset term of the packer's half flag: a check that the
    group starts after a core reset exactly as after power-on caught it in a
    trial bench, but it needs the restart to repeat the power-on stream
    placement, and the errors run's worst-case queue alignment leaves the
    restart one cycle of skew apart, so the check is not in the bench;
  - top 6, a reader's offer that ignores a stopped delivery: the offer
    differs from `rd_ready` only while the reader is stopped, and at a start
    the latest member's offer is already 0, so the group's timing never
    changes;
  - top 90, a lost reset term of a reader's `output_valid`: the extra landing
    during a reset only loads registers without reset, which a later landing
    overwrites before any read; output traces at both reset parities were
    identical.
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
- The bench of the ECO revision, with its `agreement` run, took 31.6 s in
  signoff-18 and up to 37 s on a loaded machine, close to the 40 s plan; the
  base's took 25.8 s (signoff-16).
- The router's extraction reads the member's register paths 9 to 14 ps slower
  than sign-off's, and the top's long `scan_in` wires up to 12 ps faster, where
  sign-off gives them over 90 ps of slack.
- The ECO's frozen table lists the base cells that the changes remove by name,
  from the stage's reports. A new base layout renames its repair buffers, and
  the list must then be renewed.
- The register regions are fixed boxes for the locked outline.

## RTL freeze

The RTL was frozen at commit 19ca4a2. It changed since for the second review
of the plan: the demux's pair order (0abc4e0, design review R9) and the
readers' two frame flags (18acbfe, R10), each with its reason in the commit
message. Since then the reader has gained an assertion on its repack queue
(`a_queue_bound`), which leaves the netlist unchanged. The ECOs come as
patches in eco/. The outlines, now locked as goals on `die_area_um2`, are:

| Level | Die (um) | die_area_um2 | Start utilization |
|---|---|---|---|
| fxdm_member | 102.168 x 109.620 | 11,200 | 53.9% |
| fxdm_demux | 152.172 x 73.980 | 11,258 | 46.2% |
| fxdm_top | 478.224 x 199.260 (2.40:1) | 95,291 | |

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks
on the top, the flow through placement of both partitions, the equivalence check of the placed
member and demux against the RTL, the early sign-off checks of every level,
and the floorplan check with its planted fault. Other targets:

| Target | What it builds |
|---|---|
| `make place-<level>` | synthesis, floorplan, scan, placement of one level |
| `make views-<level>` | a level's LEF and Liberty for the level above (`views-fxdm_top` and `views-eco` for the chip) |
| `make picture-<level>` | a layout picture |
| `make equiv-<level>` | equivalence of the placed netlist with the RTL |
| `make pins-<level>` | a level's pin order table (`pins-eco` for the ECO revision) |
| `make handoff` | the hand-off folder of every revision in `build/handoff/`, from the built layouts, with constraints that stand alone |
| `make check-handoff` | each hand-off folder timed from its own files, which must give the figures of its timing reports (`check-handoff-<revision>` for one) |
| `make signoff` | every level of both revisions from a clean checkout to GDS and through its whole sign-off, then the own checks, the hand-off and its check (`SIGNOFF_ARGS=--record` or `--release`) |
| `make release` | `make signoff` twice: first recording the figures, then at the release bars, which compare with them |
| `make checks`, `make checks-eco` | the project's own checks of the base and of the ECO revision |
| `make eco-fxdm_top`, `make gds-eco` | the two ECO steps on the base's routed database, and the ECO revision's GDS |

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
| sim/ | behavioural models of the SRAMs and the clock gate cell |
| model/ | Python reference model and rate model |
| tb/ | self-checking testbench |
| tests/cases/ | inputs that the project writes, with their generators |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, placement, clock tree and routing scripts |
| tools/ | everything that names the implementation tools |
| signoff/ | sign-off configurations and the specification's limits |
| checks/ | the project's own checks |
| runs/ | run table and run records |
| views/ | committed pin order tables and partition abstracts, checked against the build by sign-off |
