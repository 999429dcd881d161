# CATTAIL-FXDM

CATTAIL-FXDM is an 800G FlexE group deskew and calendar demultiplexer. It takes
four 200GBASE-R members, each carrying two interleaved FlexE instances as three
66-bit blocks per cycle, locks the overhead of all eight instances, aligns them
through one deskew buffer per member, and steers the twelve data blocks of each
cycle through a scheduled crossbar onto a client bus of twelve tagged lanes. It
is built in ASAP7 at 1,041.67 MHz (960 ps) as a top with two hardened
partitions: the member partition, placed four times, and the demux partition.

![Top level after routing](doc/images/fxdm_top.png)

The picture is the routed top (run `top-3`, commit e4a4ba4, made by `make gds-fxdm_top
readme-picture`): the four members along the south edge, the demux at the
north centre, the top's own logic and repeaters in the channels.

## Targets and results

Figures come from the runs named in the table; the runs are listed in
[runs/runs.csv](runs/runs.csv) and recorded in runs/. Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, with 5% derates, extracted
parasitics and 29/8 ps uncertainty. SRAM figures rest on typical-only models
and are estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, member | 960 ps | setup +27.2 ps, hold +11.7 ps | signoff-1, cd6f772 | met |
| Core clock, demux | 960 ps | setup +58.3 ps, hold +5.9 ps | signoff-2, f14df69 | met |
| Core clock, top | 960 ps | setup +102.5 ps, hold +7.2 ps | signoff-4, e4a4ba4 | met |
| Cross-level paths, flat | no negative slack | none at SS and FF, func and shift | own check on the top of e76f511 | met |
| Client throughput | >= 12.499 G blocks/s | 12.49939 | bench workload, signoff-3 | met |
| Latency, latest member to client bus | <= 18 cycles | 17 | bench workload, signoff-3 | met |
| Deskew depth | 384 to 1,024 cycles | 504 cycles (483.8 ns) | bench errors run | met |
| Static IR drop | 1% per partition, 2% top | member 0.52%, demux 0.33%, top 4.90% (VDD) | signoff-1, -2, -4 | open at the top |
| SLVT share | <= 35% | member 4.0%, demux 0%, top 8.9% | own check | met |
| Member and demux start utilization | 54% and 46% | 54.0% and 46.0% | own check | met |
| Top outline, channels | 2.4:1, <= 12 um | 460.08 x 191.70 um, 10.15 to 10.26 um | own check | met |
| Mutants, coverage | 85% / 70%, 90% | top 30/30 and 18/20, lines 99.5%, branches 99.4% | bench at 5066b6e | met at the top; partitions open |
| Sign-off | SIGNOFF PASS at every level | member and demux fail on mutants; the top passes 26 checks (DRC and LVS among them) and fails IR, port buffers, levels and record | signoff-1, -2, -4 | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model (model/),
the RTL of every unit at full size, the self-checking testbench (three runs,
35.9 s) with its figures, coverage and mutants at the top, the constraints of
every level and mode, and every level placed, clock-tree built, routed with no
DRC violation from the router, and streamed to GDS. Both partitions pass every
layout, deck and timing check of the sign-off command, and the project's own
checks (scan flush of every chain, four-state reset, flat timing, layout
targets) pass on the routed hierarchy.

Open, each with its figure in signoff/pending: the partitions' mutants were
last run before the bench's sharper checks; the top's ports have no buffers
where they meet partition pins directly; the top's static IR drop is 4.90%
against its 2% share, because its grid over the members is too sparse; the
member's record in runs/signoff.csv. The two ECOs are not started. The design is not signed off.

## Known weaknesses

- The bench's calendar switch run checks accesses at offsets -2 and 0 from the
  boundary; the full sweep from -8 to +8 (`+test=workload +switches=19`) takes
  95 s and runs only outside the sign-off bench, which is held to 40 s.
- The three runs take 36 to 41 s, depending on the machine's load.
- The member's equivalence job takes values that the RTL leaves unknown as
  free.
- The member's clock pin lies on its south edge, so the top's clock branches
  run partly in the 2.16 um strip under the members.
- The flow's own report of the top shows a 9 ps hold miss at FF on client
  outputs that sign-off's slack does not show: the demux pin lands early in
  steps of a trunk stage.
- Two mutants survive at the top: a lost reset term of the reader's output
  flag, which no output can show, and an extra stall at a frame start on a
  member that is not the latest, which stays inside the 18-cycle limit.

## RTL freeze

The RTL is frozen at commit 19ca4a2, the last change to rtl/; a later RTL
change needs a reason from a report, a review or a failing test, and the ECOs
come as patches in eco/. From here CI also holds the coverage. The outlines at
freeze, which can join the limits as a goal on `die_area_um2`, are:

| Level | Die (um) | die_area_um2 | Start utilization |
|---|---|---|---|
| fxdm_member | 102.168 x 109.080 | 11,144 | 54.0% |
| fxdm_demux | 152.172 x 68.040 | 10,354 | 46.0% |
| fxdm_top | 460.080 x 191.700 (2.40:1) | 88,197 | |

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
| `make views-<level>` | a partition's LEF and Liberty for the top |
| `make picture-<level>` | a layout picture |
| `make equiv-<level>` | equivalence of the placed netlist with the RTL |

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
