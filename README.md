# CATTAIL-FXDM

CATTAIL-FXDM is an 800G FlexE group deskew and calendar demultiplexer. It takes
four 200GBASE-R members, each carrying two interleaved FlexE instances as three
66-bit blocks per cycle, locks the overhead of all eight instances, aligns them
through one deskew buffer per member, and steers the twelve data blocks of each
cycle through a scheduled crossbar onto a client bus of twelve tagged lanes. It
is built in ASAP7 at 1,041.67 MHz (960 ps) as a top with two hardened
partitions: the member partition, placed four times, and the demux partition.

![Top level after routing](doc/images/fxdm_top.png)

The picture is the routed top (run `top-5`, commit f563a4a, made by `make gds-fxdm_top
readme-picture`): the four members along the south edge, the demux at the
north centre, the top's own logic and repeaters in the channels, and the rows
of port buffers along the south and north edges.

## Targets and results

Figures come from the runs named in the table; the runs are listed in
[runs/runs.csv](runs/runs.csv) and recorded in runs/. Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, with 5% derates, extracted
parasitics and 29/8 ps uncertainty. SRAM figures rest on typical-only models
and are estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, member | 960 ps | setup +47.3 ps, hold +10.5 ps | signoff-7, 6541080 | met |
| Core clock, demux | 960 ps | setup +21.4 ps, hold +9.9 ps | signoff-8, 66ad48a | met |
| Core clock, top | 960 ps | setup +60.1 ps, hold +9.5 ps | signoff-10, 7c7871f | met |
| Cross-level paths, flat | no negative slack | none at SS and FF, func and shift | own check on the layout of top-5, f563a4a | met |
| Client throughput | >= 12.499 G blocks/s | 12.49939 | bench workload, signoff-7 | met |
| Latency, latest member to client bus | <= 18 cycles | 17 (bound 18 derived in the specification) | bench workload, signoff-7 | met |
| Deskew depth | 384 to 1,024 cycles | 504 cycles (483.8 ns) | bench errors run | met |
| Static IR drop | 1% per partition, 2% top | member 0.50%, demux 0.34%, top 0.85% | signoff-7, -8, -10 | met |
| SLVT share | <= 35% | member 4.9%, demux 0%, top 7.2% | own check on f563a4a | met |
| Member and demux start utilization | 54% and 46% | 53.9% and 46.2% | own check on f563a4a | met |
| Top outline, channels | 2.4:1, <= 12 um | 478.22 x 199.26 um, 10.15 to 10.26 um | own check on f563a4a | met |
| Mutants, coverage | 85% / 70%, 90% | member 27/30 and 19/20, demux 30/30 and 16/20, top 29/30 and 19/20; lines and branches 100% in the partitions, 99.5% and 99.1% at the top | signoff-7, -8, -10 | met |
| Sign-off | SIGNOFF PASS at every level | member PASS, demux PASS, top PASS | signoff-7, -8, -10 | met for the base revision |
| ECO revision | SIGNOFF PASS at every level | two steps on the current base, routed with no violation: 51 and 149 cells added, none moved; frozen and equivalence pass, supply grid equal to the base; no whole run | eco-2, partial sign-off on 692d821 | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model (model/),
the RTL of every unit at full size, the self-checking testbench (three runs)
with its figures, the constraints of every level and mode, and every level
placed, clock-tree built, routed with no violation from the router, and
streamed to GDS. The second review of the plan (design review R9 to R12) is
settled: the client bus now carries the calendar slot by slot across the
eight instances, which the demux delivers by pairs of groups; the readers
register two frame flags and need no stall at a frame start; the calendar
after a core reset and the register port across both resets are covered by
directed cases. Every level of the base revision passes its whole sign-off
run (SIGNOFF PASS: member signoff-7, demux signoff-8, top signoff-10), with the
top's new grid over the member pins (IR 0.85%) and a buffer on every port. The project's own checks (scan flush of every chain, four-state reset,
flat timing, layout targets) pass on the routed hierarchy.

Open: the ECO revision. Its patches (eco/), specification (doc/eco.rst), bench
cases (`+revision=eco`), sign-off configuration (signoff/fxdm_top_eco.toml) and
the scripted ECO stage on the routed database (flow/eco.mk) are in place, and
the bench passes both revisions (33.8 s base, 39.3 s ECO). The stage makes the
two changes in two steps, each on the database of the one before, and on the
current base (run eco-2) both steps route with no violation, add 51 and 149
cells and move none. Each step's netlist is proved equivalent to its RTL, the
scan flush runs through every chain of both steps, the supply grid equals the
base's, and sign-off's frozen and equivalence checks pass on the ECO revision.
Step 2 closed its route only in the last retry, in the congested region beside
the register file, and the ECO revision has had no whole sign-off run. The hand-off release of both revisions is not
built. The bench's three runs took 43 s together in one sign-off run on a
loaded machine, over the 40 s of the plan.

## Known weaknesses

- The bench's calendar switch run checks accesses at offsets -2 and 0 from the
  boundary; the full sweep from -8 to +8 (`+test=workload +switches=19`)
  runs only outside the sign-off bench, which is held to 40 s.
- The member's equivalence job takes values that the RTL leaves unknown as
  free.
- The member's clock pin lies on its south edge, so the top's clock branches
  run partly in the strip under the members.
- Mutants that survive: in the member, an inverted clock on one repack slot's
  clock gate, a stuck rank bit of the first word after a frame record, and two
  lost reset terms (lock select of instance B, packer half flag) whose state
  the bench never sees before it is written; in the demux, four control
  mutants in the table access unit's collision logic (the bench meets too few
  collisions of a write with a schedule read); at the top, a reader's offer
  that ignores a stopped delivery and a lost reset term of a reader's read
  pipeline, which the bench's resets do not reach.
- With resets of the allowed width (three edges) the bench cannot show the
  core's wait for a low request after a core reset: the request has already
  fallen when the core leaves reset, so removing the wait goes unseen.
- The ECO bench does not cover an armed instance that never follows raising
  the alarm over two frames, nor agreement after a disarm leaving `cal_next`
  alone; each would cost another OH frame of the 40 s.
- The repack queue keeps seven groups; six pass the bench at the full deskew
  depth but the margin cannot be shown over all skews and phases.
- The bench measures the latency at 17 cycles; the derived bound is 18, the
  limit, reached only by a pair whose blocks span three input cycles with the
  read lag at its longer value.

## RTL freeze

The RTL was frozen at commit 19ca4a2. It changed since for the second review
of the plan: the demux's pair order (0abc4e0, design review R9) and the
readers' two frame flags (18acbfe, R10), each with its reason in the commit
message. The ECOs come as patches in eco/. The outlines now, which can join
the limits as a goal on `die_area_um2`, are:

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
| `make handoff` | the hand-off folders of both revisions in `build/handoff/`, from the built layouts |
| `make signoff` | every level from a clean checkout to GDS and through its whole sign-off, then the own checks and the hand-off (`SIGNOFF_ARGS="--release --record"`) |

`build/` holds every result and may be a link to a scratch folder.

## Tools

The project needs the sign-off command `signoff`, which judges every level
(configurations in signoff/), and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. Pictures, the GDS merge and
everything the sign-off command runs use OpenROAD, KLayout, Verilator and
Yosys as installed on the machine, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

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
