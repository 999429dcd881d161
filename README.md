# CATTAIL-FXDM

CATTAIL-FXDM is an 800G FlexE group deskew and calendar demultiplexer. It takes
four 200GBASE-R members, each carrying two interleaved FlexE instances as three
66-bit blocks per cycle, locks the overhead of all eight instances, aligns them
through one deskew buffer per member, and steers the twelve data blocks of each
cycle through a scheduled crossbar onto a client bus of twelve tagged lanes. It
is built in ASAP7 at 1,041.67 MHz (960 ps) as a top with two hardened
partitions: the member partition, placed four times, and the demux partition.

![Top level after placement](doc/images/fxdm_top.png)

The picture is the top after placement (run `place-1`, made by
`make picture-fxdm_top readme-picture`): the four members along the south
edge, the demux at the north centre, the top's own logic and repeaters in the
channels.

## Targets and results

Figures come from the runs named in the last column; the runs are listed in
[runs/runs.csv](runs/runs.csv). Timing is at SS (0.63 V, 100 C) with 5%
derates and 29 ps setup uncertainty. SRAM figures rest on typical-only models
and are estimates.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed, member | 960 ps | WNS +72.0 ps | place-1, 52cf315 | met at placement |
| Core clock, placed, demux | 960 ps | WNS +115.3 ps | place-1, 52cf315 | met at placement |
| Core clock, placed, top | 960 ps | WNS +55.4 ps | place-1, f5b7cd1 | met at placement |
| Client throughput | >= 12.499 G blocks/s | 12.49939 | bench workload, 410ec65 | met |
| Latency, latest member to client bus | <= 18 cycles | 16 | bench workload, 410ec65 | met |
| Deskew depth | 384 to 1,024 cycles | 504 cycles (483.8 ns) | bench errors run, 410ec65 | met |
| Member start utilization | 54% | 54.3% | place-1 | met |
| Demux start utilization | 46% | 46.0% | place-1 | met |
| Top outline | 2.4:1 | 463.968 x 193.32 um (2.40:1) | place-1 | met |
| Channels between partitions | <= 12 um | 10.15 to 10.37 um | place-1 | met |
| SLVT share | <= 35% | member 9.0%, demux 0%, top 0% | place-1 | met |
| Static IR drop, member | <= 1% | 2.75% (estimate, default activity) | place-1 | open |
| Static IR drop, demux | <= 1% | 0.63% (estimate) | place-1 | open until sign-off |
| Hold at FF, setup at SS after routing | >= 0 | not yet routed | | open |
| Sign-off | SIGNOFF PASS at every level | not yet run on a layout | | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model (model/),
the RTL of every unit at full size, the self-checking testbench with its
figures, the constraints of every level and mode, and every level placed on its
designed floorplan with the real clock and scan chains.

Open: clock trees, routing, GDS and sign-off of every level; the member's IR
drop; coverage, mutants and RTL freeze; the two ECOs. The open sign-off items
are listed in signoff/pending. The design is not signed off.

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks on the top, the
flow through placement of both partitions, the equivalence check of the placed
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
