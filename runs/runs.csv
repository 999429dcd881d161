run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
place-1,fxdm_member,3_place,72.0,0.0,-8.1,0,,8265,52cf315,SS with 5% derates; -17.7 ps with global-route wires; hold not yet repaired
place-1,fxdm_demux,3_place,115.3,0.0,-8.0,0,,6198,52cf315,SS with 5% derates; +92.8 ps with global-route wires
place-1,fxdm_top,3_place,55.4,0.0,-7.3,0,,56014,f5b7cd1,partitions as blocks from their placement views; ideal clocks
cts-1,fxdm_member,4_cts,13.7,0.0,-8.1,,,8646,f5b7cd1,SRAM clocks on leaf nets (90 ps late); hold repair stopped at its limit of 3594 buffers
cts-2,fxdm_member,4_cts,6.5,0.0,-2.4,,,8639,f5b7cd1,a buffer per SRAM clock; hold repair again at its limit (3550)
cts-3,fxdm_member,4_cts,9.5,0.0,10.0,,,8547,f5b7cd1,HB delay cells for hold: 2716 hold cells
cts-4,fxdm_member,4_cts,30.4,0.0,10.0,,,8459,f5b7cd1,scan chains reordered by leaf net: 1048 hold cells; larger tree buffers
route-1,fxdm_member,5_route,,,,16281,8446,,f5b7cd1,global route over capacity at 25%; detailed route from the 0% route left 8446 violations
route-trials,fxdm_member,5_route,,,,4595,1483,,52cf315,outlines of 38 to 54% and 100 to 120 um wide; best (112 x 110 um at 40%) routed globally and left 1483 violations
route-2,fxdm_member,4_cts,35.8,0.0,10.4,,,8471,8efe636,tree on the placement of 52cf315: 1177 hold cells
route-2,fxdm_member,5_route,,,,8974,,,8efe636,873 nets across the middle of the die on 655 tracks; floorplan fault
demux-1,fxdm_demux,final,61.4,0.0,5.6,18,0,6352,52cf315,sign-off: SRAM clock buffer named as its net; 5 ports without a buffer
demux-2,fxdm_demux,final,56.5,0.0,4.0,15,0,6391,8efe636,sign-off passes the layout; hold 1.4 ps at FF from scan_in[2]
demux-3,fxdm_demux,4_cts,48.5,0.0,10.5,,,6354,8efe636,buffers on scan inputs
demux-3,fxdm_demux,5_route,51.1,0.0,12.0,6,0,6408,8efe636,20% global-route adjustment; hold margin 12 ps
demux-3,fxdm_demux,final,54.8,0.0,6.5,,0,6408,8efe636,extracted at SS and FF
demux-3,fxdm_demux,signoff,55.5,0.0,7.0,,0,6408,8efe636,layout checks all pass; gatesim (member reader assertion at time 0) and mutants (65%) fail outside the layout
top-1,fxdm_top,4_cts,84.3,0.0,-53.3,,,55742,25531b9,member placement views with a 5 fF clock pin and demux final views; every hold miss is an rx input
top-1,fxdm_top,5_route,85.1,0.0,-16.9,234,0,56114,25531b9,global-route estimate; 234 edges over the 20% adjustment and none over the tracks
top-1,fxdm_top,final,87.3,0.0,-56.4,,0,56114,25531b9,extracted; partition pins within 10 ps of their targets; the member is an empty cell in the GDS
route-3,fxdm_member,3_place,36.2,0.0,-8.1,0,,8293,19ca4a2,word stored by bit and bit-major rx pins; -25.0 ps with global-route wires
route-3,fxdm_member,5_route,,,,2,0,8493,19ca4a2,global route 108 edges over the 20% adjustment and 1 to 2 over the tracks; detailed route 0 violations
route-3,fxdm_member,final,25.1,0.0,11.3,,0,8493,19ca4a2,extracted at SS and FF
signoff-1,fxdm_member,signoff,27.2,0.0,11.7,,0,8493,cd6f772,26 checks pass; mutants 25 of 30 (83.3%); no record row yet; IR 0.52%
demux-4,fxdm_demux,final,47.5,0.0,6.2,,0,6408,f14df69,client outputs keep 15 ps of hold of their own
signoff-2,fxdm_demux,signoff,58.3,0.0,5.9,,0,6408,f14df69,26 checks pass; mutants (control 65%) fail; IR 0.33%
top-2,fxdm_top,final,48.4,0.0,-6.5,,0,,e76f511,final partition views; members lead by their insertion delay; FF hold miss on client outputs (demux 14 ps early)
signoff-3,fxdm_top,signoff,56.9,0.0,3.1,,0,88197,e76f511,21 checks pass; equiv rtl crossings power ir drc electrical levels record fail (see signoff_first)
top-3,fxdm_top,final,72.8,0.0,-9.3,,0,,e4a4ba4,FF hold miss on client outputs in the flow's report; rx pins at their member pins
signoff-4,fxdm_top,signoff,102.5,0.0,7.2,,0,88197,e4a4ba4,26 checks pass incl. DRC and LVS; ir fails (4.90%); electrical levels record open
route-5,fxdm_member,final,33.9,0.0,11.6,66,0,8515,18acbfe,two frame flags per reader and no stall at a frame start; die 102.168 x 109.62 um
demux-5,fxdm_demux,final,22.6,0.0,10.4,9,0,6939,0abc4e0,pair order: even and odd registers and the half select; 6042 registers; die 152.172 x 73.98 um
top-4,fxdm_top,final,16.2,0.0,-13.9,463,0,,ca166cd,new partitions with the previous top flow; FF hold miss on rx inputs of member 0 (its pin 33.7 ps late)
top-5,fxdm_top,final,28.9,0.0,11.1,72,0,,f563a4a,top grid band over the member supply pins and a buffer on every port; die 478.224 x 199.26 um
signoff-5,fxdm_member,signoff,47.3,0.0,10.5,,0,8515,e864749,every check passes (mutants 27 of 30 and 19 of 20, IR 0.50%); the verdict fails only on the two pending rows that no longer match a failure
signoff-6,fxdm_demux,signoff,21.4,0.0,9.9,,0,6939,7230dd9,every check passes (mutants 30 of 30 and 16 of 20, IR 0.34%); the verdict fails only on the pending row that no longer matches a failure
signoff-7,fxdm_member,signoff,47.3,0.0,10.5,,0,8515,6541080,SIGNOFF PASS: 27 checks pass
signoff-8,fxdm_demux,signoff,21.4,0.0,9.9,,0,6939,66ad48a,SIGNOFF PASS: 27 checks pass
signoff-9,fxdm_top,signoff,84.3,0.0,11.2,,0,,6c93e9c,28 checks pass (IR 0.85%, mutants 29 of 30 and 19 of 20); electrical fails on 77 scan enable pins at 337 ps of slew against 320 ps; record not written (the target dropped --record)
top-6,fxdm_top,final,4.4,0.0,9.5,352,0,,7c7871f,20% slew margin in the placement's repair; more repair buffers, more edges over the adjusted capacity
eco-0,fxdm_top-eco,eco,68.2,0.0,-2.4,,0,,2c2c478,ECO stage on the layout of top-4: 176 cells added, 13 removed, none moved; equivalence, DRC, LVS and routing pass; frozen fails on new M6/M7 wires; hold miss is the base's rx inputs
eco-1,fxdm_top-eco,eco,,,,,14,,7c7871f,ECO stage on the base of top-6 (the layout of signoff-10): detailed routing leaves 14 violations beside the register file; extraction stops
signoff-10,fxdm_top,signoff,60.1,0.0,9.5,,0,,7c7871f,SIGNOFF PASS: 29 checks pass (IR 0.85%, mutants 29 of 30 and 19 of 20, coverage 99.5% and 99.1%)
correl-1,fxdm_member,final,33.9,0.0,11.6,,0,8515,c86682b,final stage alone on the base layout with the constraints read after extraction and output delays moved to sign-off's reading; sign-off 47.3 and 10.5 (signoff-7); the setup gap is the extraction
correl-1,fxdm_demux,final,22.7,0.0,10.4,,0,6939,c86682b,final stage alone on the base layout as correl-1 of the member; sign-off 21.4 and 9.9 (signoff-8)
correl-1,fxdm_top,final,55.7,0.0,9.5,,0,,c86682b,final stage alone on the base layout of top-6 (4.4 before); sign-off 60.1 and 9.5 (signoff-10); client outputs now +55.7 against +60.0
correl-2,fxdm_member,final,42.1,0.0,6.1,20,0,8516,c86682b,rebuilt from the floorplan with output delays moved in the clock tree and routing stages; worst setup is scan_en at the functional budget; 18358 cells
correl-2,fxdm_member,timing,56.0,0.0,3.9,,,8516,c86682b,sign-off timing group alone; hold at FF from scan_in[0] to u_overhead.in_data[70]
correl-2,fxdm_demux,final,27.5,0.0,6.5,8,0,6869,c86682b,rebuilt as correl-2 of the member; 20736 cells against 21985
correl-2,fxdm_demux,timing,29.3,0.0,7.3,,,6869,c86682b,sign-off timing group alone
correl-2,fxdm_top,final,58.9,0.0,9.7,401,0,57418,c86682b,rebuilt on the correl-2 partitions; 10625 cells against 11800
correl-2,fxdm_top,timing,67.4,0.0,9.7,,,57418,c86682b,sign-off timing group alone; every timing check passes
room-1,fxdm_top-eco,eco,,,,51,14,,18dd1e8,ECO stage on the base of top-6 rebuilt: 175 cells added and 29 removed; 59 new cells placed up to 7.4 um from their targets; all global-route overflow within 10 um of new cells; 14 router violations on M2 and M4 at x = 163.2 um in the mouth of the channel under the demux; extraction stops
room-2,fxdm_top,final,22.0,0.0,11.1,84,0,,18dd1e8,register port's AHB side in a region beside its west pins; core side with calendar and alarm counters and capture in a region west of the demux's south-west corner (343 of 1131 um2); 8 congested edges in the channel mouth against 64
room-3,fxdm_top-eco,eco,,,,0,0,,18dd1e8,ECO stage on room-2: 171 cells added and 57 removed; global route and detailed routing clean; stops at the frozen layers: 4 read data input nets had M6 wires
room-4,fxdm_top,final,0.6,0.0,9.5,147,0,,18dd1e8,as room-2 with no signal wire on M6 or M7 over the core region; 11 congested edges in the channel mouth; the flow's worst setup is a client output
room-5,fxdm_top-eco,eco,2.9,0.0,8.7,0,0,,18dd1e8,ECO stage on room-4 passes: 170 cells added and 62 removed; none placed over 2.3 um from its target; global route without overflow; no base shape on M6 or M7 moved
room-6,fxdm_top,signoff,51.7,0.0,9.0,,,,18dd1e8,timing and electrical checks of room-4 alone: 8 pass; worst setup at a client output; register port crossing 351.9 ps inside its 960 ps bound
room-7,fxdm_top-eco,signoff,54.6,0.0,8.8,,,,18dd1e8,timing and electrical checks of the ECO revision of room-5 alone: 8 pass
signoff-11,fxdm_member,signoff,47.3,0.0,10.5,,0,8515,c86682b,SIGNOFF PASS on a clean rebuild of the base on a new machine: every figure equals signoff-7
signoff-12,fxdm_demux,signoff,21.4,0.0,9.9,,0,6939,3d1a1ec,SIGNOFF PASS on a clean rebuild of the base with the committed abstract and pin table compared: every figure equals signoff-8
eco-2-step1,fxdm_top-eco,eco-step1,8.9,0.0,8.6,,0,,f9be809,on the base of top-6; step1 (01_calendar_agreement.patch): 51 cells added; 10 removed; 0 resized; 0 moved (0.00%); 407 nets rerouted
eco-2-step2,fxdm_top-eco,eco-step2,5.8,0.0,7.2,,0,,f9be809,on the base of top-6; step2 (01_calendar_agreement.patch 02_headroom_flag.patch): 149 cells added; 33 removed; 0 resized; 0 moved (0.00%); 1006 nets rerouted
record-1,fxdm_member,final,32.2,0.0,13.8,23,0,2906,93bafcc,clean build of the recording pass: output delays read as sign-off reads them; route hold margin 17 ps; 19288 cells
record-1,fxdm_demux,final,30.4,0.0,12.9,4,0,3961,93bafcc,clean build of the recording pass; 24796 cells
record-1,fxdm_top,final,97.7,0.0,13.2,219,0,1291,93bafcc,clean build of the recording pass: register core in its region, no top signal on M6/M7 over it; 12848 cells
signoff-13,fxdm_member,signoff,45.8,0.0,11.3,,0,2906,93bafcc,SIGNOFF PASS with --record (mutants 27 of 30 and 19 of 20, IR 0.50%)
signoff-14,fxdm_demux,signoff,32.1,0.0,11.9,,0,3961,93bafcc,power and IR fail: the power check took the activity of the bench's second demux, idle outside the regs run
signoff-15,fxdm_demux,signoff,32.1,0.0,11.9,,0,3961,8db8d90,SIGNOFF PASS with --record (mutants 30 of 30 and 20 of 20, IR 0.33%, 26.9 mW)
signoff-16,fxdm_top,signoff,99.2,0.0,13.5,,0,1291,8db8d90,SIGNOFF PASS with --record (mutants 29 of 30 and 19 of 20, IR 0.85%, 183.1 mW); flow read +97.7 and +13.2
signoff-17,fxdm_top-eco,signoff,,,,,,,8db8d90,electrical fails: 30 scan enable pins at 0.3247 ns against 0.32 after step 2; every other check passes
record-1-step1,fxdm_top-eco,eco-step1,100.5,0.0,14.0,,0,,8b8279d,calendar agreement on the base of record-1: 53 cells added (3 flops); 12 removed; 0 resized; 0 moved; 338 nets rerouted; no router violation
record-1-step2,fxdm_top-eco,eco-step2,93.6,0.0,13.5,,0,,8b8279d,headroom flags on step 1: 166 cells added (12 flops); 73 removed; 0 resized; 0 moved; 729 nets rerouted; no router violation
signoff-18,fxdm_top-eco,signoff,102.7,0.0,11.9,,0,1308,8b8279d,SIGNOFF PASS with --record (frozen: 214 cells added, 80 removed, none moved, 984 nets rerouted; mutants 29 of 30 and 19 of 20, IR 0.85%, 182.6 mW)
signoff-19,fxdm_member,signoff,45.8,0.0,11.3,,0,2906,8b8279d,SIGNOFF PASS at the release bars on the build of record-1
signoff-20,fxdm_demux,signoff,32.1,0.0,11.9,,0,3961,8b8279d,SIGNOFF PASS at the release bars on the build of record-1
signoff-21,fxdm_top,signoff,99.2,0.0,13.5,,0,1291,8b8279d,SIGNOFF PASS at the release bars on the build of record-1
signoff-22,fxdm_top-eco,signoff,102.7,0.0,11.9,,0,1308,8b8279d,SIGNOFF PASS at the release bars on the build of record-1
spares-1,fxdm_member,final,21.2,0.0,9.3,35,0,,eb82e13,spare groups added: 11 groups (154 cells) fixed as placed; start utilization 54.34% with spares and 53.91% without; 19437 cells
spares-1,fxdm_demux,final,7.8,0.0,12.7,9,0,,eb82e13,spare groups added: 12 groups (168 cells) fixed as placed; start utilization 46.48% with spares and 46.19% without; worst path an input with 112 ps of hold buffers; 25574 cells
spares-1,fxdm_top,final,65.3,0.0,12.0,239,0,,eb82e13,spare groups added: 18 groups (252 cells) and the 16 revision tie cells fixed as placed; free-region utilization 3.00% with spares and 2.91% without; 13399 cells
handoff-1,handoff,handoff,,,,,,,eb82e13,hand-off SDC per mode and corner written from the routed layouts of release 1.0 and timed from the folder alone: every level of base and eco equal to its reports to 1 fs; the router's timer had read base func SS +45.7 ps where the open timer and sign-off read +97.6 and +99.2
metal-1,fxdm_top-metal,metal,69.8,0.0,7.0,,0,,e195e57,change 3 on spare cells of the ECO revision on the spares base: 25 spares used (21 gates and 4 flops); 53 nets touched; 0 cells added, removed, resized or moved; EQUIVALENT with the RTL of all three patches
signoff-23,fxdm_top-metal,signoff,,,,,,,6f579a3,pre-check on the build of metal-1: clocks fail on one pin: mux_alarm[7] CLK at 81.2 ps against 60 ps at TT; its ECO flop had joined a clock leaf 135 um away because the leaf beside it has held wires
eco-fix-1,fxdm_top-eco,eco-step1,66.7,0.0,11.8,,0,,c86759b,a held clock leaf costs 100 um and is no longer out of reach: mux_alarm[7] joins the leaf 6 um away; 55 added; 10 removed; step 2: 168 added; 68 removed; hold at FF +11.8 ps (was +6.7)
signoff-24,fxdm_demux,signoff,10.1,0.0,12.2,,0,,6f579a3,pre-check on the spares base: every check passes but record; setup +10.1 ps against +32.1 ps of release 1.0 (the spare groups' cost)
signoff-25,fxdm_top-eco,signoff,71.2,0.0,11.9,,0,,c86759b,pre-check after eco-fix-1: clocks pass 16 of 16; levels and record fail as expected with no partition runs in that build folder; bench 41 s at a load of about 30
bench-1,fxdm_top-eco,bench,,,,,,,1acc4b8,agreement run folded into workload and errors: 1.60 to 1.31 M cycles; 36.8 to 27.3 s side by side at a load of 30 to 37; base bench unchanged at 1.06 M cycles
signoff-26,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,1acc4b8,record-2 from an empty build folder: SIGNOFF PASS with --record (mutants 27 of 30 and 20 of 20; IR 0.46%; 38.1 mW; bench 20.9 s)
signoff-27,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,1acc4b8,record-2: SIGNOFF PASS with --record (mutants 30 of 30 and 20 of 20; IR 0.33%; 27.1 mW; bench 26.8 s)
signoff-28,fxdm_top,signoff,,,,,,,1acc4b8,record-2 stops: rebuilt cannot run because make signoff built no spare table of the base top (the views stage writes it and sign-off of the top did not ask for views); every other check passes
record-3-step1,fxdm_top-eco,eco-step1,66.7,0.0,11.8,,0,,0f6315b,calendar agreement on the base of record-3: 55 cells added; 10 removed; 0 resized; 0 moved; 406 nets rerouted; no router violation; revision bit 0 moved to its tie-high net
record-3-step2,fxdm_top-eco,eco-step2,68.6,0.0,11.8,,0,,0f6315b,headroom flags on step 1: 168 cells added; 68 removed; 0 resized; 0 moved; 740 nets rerouted; no router violation
record-3-metal,fxdm_top-metal,metal,68.8,0.0,11.8,,0,,0f6315b,CRC seen flags on spares of the eco revision: 25 spares used (21 gates and 4 flops); 53 nets touched; 51 rerouted; 0 cells added; removed; resized or moved; no router violation; paths through spares +196.9 ps SS and +17.8 ps FF
signoff-29,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,0f6315b,record-3 from an empty build folder: SIGNOFF PASS with --record (mutants 27 of 30 and 20 of 20; IR 0.46%; 38.1 mW; bench 27.0 s)
signoff-30,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,0f6315b,record-3: SIGNOFF PASS with --record (mutants 30 of 30 and 20 of 20; IR 0.33%; 27.1 mW; bench 29.7 s)
signoff-31,fxdm_top,signoff,67.1,0.0,12.0,,0,1340,0f6315b,record-3: SIGNOFF PASS with --record (mutants 29 of 30 and 19 of 20; IR 0.85%; 183.1 mW; bench 29.9 s)
signoff-32,fxdm_top-eco,signoff,71.2,0.0,11.9,,0,1358,0f6315b,record-3: SIGNOFF PASS with --record (frozen: 218 cells added; 74 removed; none moved or resized; 1043 nets rerouted; mutants 29 of 30 and 19 of 20; IR 0.85%; 182.9 mW; bench 31.0 s)
signoff-33,fxdm_top-metal,signoff,72.0,0.0,11.9,,,,0f6315b,record-3 stops: no RTL tree and no reference netlist of the metal revision (the metal step reads its mapping table and the sign-off target asked only for the layout); 18 checks pass; frozen and slack among them
signoff-34,fxdm_top-metal,signoff,72.0,0.0,11.9,,0,1358,6076f65,record-3 continued on the same build folder after the metal sign-off target asked for the RTL tree and reference netlist: SIGNOFF PASS with --record (frozen against eco: 0 cells added; removed; resized or moved; base layers unchanged; 53 nets rerouted; mutants 29 of 30 and 19 of 20; IR 0.85%; 182.9 mW; bench 31.1 s)
handoff-2,handoff,handoff,,,,,,,6076f65,hand-off folders of base; eco and metal built on the record-3 build (62 files each with SDC per mode and corner and spare tables) and each timed from its own files by check-handoff: every figure equal to its reports (144 items)
record-3-checks,checks,checks,,,,,,,6076f65,own checks on the record-3 build: base (scan flush; reset; flat timing; targets) and eco and metal (the same and the supply grid; with fault cases) all pass
ci-1,ci,ci,,,,,,,37de8f1,.ci/run on a clean clone with an empty HOME (at the lowest priority beside record-4's member and demux): PASS in 1012 s
record-4-step1,fxdm_top-eco,eco-step1,66.7,0.0,11.8,,0,,37de8f1,calendar agreement on the base of record-4: 55 cells added; 10 removed; 0 resized; 0 moved; 406 nets rerouted; no router violation (equal to record-3)
record-4-step2,fxdm_top-eco,eco-step2,68.6,0.0,11.8,,0,,37de8f1,headroom flags on step 1: 168 cells added; 68 removed; 0 resized; 0 moved; 740 nets rerouted; no router violation (equal to record-3)
record-4-metal,fxdm_top-metal,metal,68.8,0.0,11.8,,0,,37de8f1,CRC seen flags on spares of the eco revision: 25 spares used (21 gates and 4 flops); 53 nets touched; 51 rerouted; 0 cells added; removed; resized or moved; no router violation; paths through spares +196.9 ps SS and +17.8 ps FF (equal to record-3)
signoff-35,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,37de8f1,record-4 from an empty build folder without a stop: SIGNOFF PASS with --record (mutants 27 of 30 and 20 of 20; IR 0.46%; 38.1 mW; bench 27.5 s)
signoff-36,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,37de8f1,record-4: SIGNOFF PASS with --record (mutants 30 of 30 and 20 of 20; IR 0.33%; 27.1 mW; bench 22.7 s)
signoff-37,fxdm_top,signoff,67.1,0.0,12.0,,0,1340,37de8f1,record-4: SIGNOFF PASS with --record (mutants 29 of 30 and 19 of 20; IR 0.85%; 183.1 mW; bench 25.4 s)
signoff-38,fxdm_top-eco,signoff,71.2,0.0,11.9,,0,1358,37de8f1,record-4: SIGNOFF PASS with --record (frozen: 218 cells added; 74 removed; none moved or resized; 1043 nets rerouted; mutants 29 of 30 and 19 of 20; IR 0.85%; 182.9 mW; bench 32.7 s)
signoff-39,fxdm_top-metal,signoff,72.0,0.0,11.9,,0,1358,37de8f1,record-4: SIGNOFF PASS with --record (frozen against eco: 0 cells added; removed; resized or moved; base layers unchanged; 53 nets rerouted; mutants 29 of 30 and 19 of 20; IR 0.85%; 182.9 mW; bench 36.7 s)
record-4-checks,checks,checks,,,,,,,37de8f1,own checks in record-4: base (scan flush; reset; flat timing; targets) and eco and metal (the same and the supply grid; with fault cases) all pass
handoff-3,handoff,handoff,,,,,,,37de8f1,hand-off folders of base; eco and metal built in record-4 (62 files and a manifest each) and each timed from its own files by check-handoff: every figure equal to its reports (144 items; 31 s to 33 s a folder)
signoff-40,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,37de8f1,release-2 from an empty build folder without a stop: SIGNOFF PASS at the release bars; record 16 of 16 equal (bench 17.9 s)
signoff-41,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,37de8f1,release-2: SIGNOFF PASS at the release bars; record 16 of 16 equal (bench 24.8 s)
signoff-42,fxdm_top,signoff,67.1,0.0,12.0,,0,1340,37de8f1,release-2: SIGNOFF PASS at the release bars; record 17 of 17 equal (bench 26.9 s)
signoff-43,fxdm_top-eco,signoff,71.2,0.0,11.9,,0,1358,37de8f1,release-2: SIGNOFF PASS at the release bars; record 18 of 18 equal (bench 31.7 s)
signoff-44,fxdm_top-metal,signoff,72.0,0.0,11.9,,0,1358,37de8f1,release-2: SIGNOFF PASS at the release bars; record 17 of 17 equal (bench 38.7 s)
release-2-checks,checks,checks,,,,,,,37de8f1,own checks in release-2: base; eco and metal all pass with fault cases; routed DEFs and netlists byte for byte those of record-4
handoff-4,handoff,handoff,,,,,,,37de8f1,hand-off folders built in release-2 and each timed from its own files by check-handoff: every figure equal to its reports (144 items; 23 s to 26 s a folder); every file but the GDS equal to handoff-3 by checksum
ci-2,ci,ci,,,,,,,2743c34,.ci/run on a clean clone with an empty HOME on an idle machine: PASS in 564 s
spare-timing,fxdm_member,final,21.8,0.0,,,,,37de8f1,open timer on the flow's SS parasitics: record-1 rebuild +38.0; worst path CRC remainder[11] to [12] +79.8 before; no spare or displaced cell on the worst paths; density 0.577 to 0.584 with spares mean +15.5 (-5.9 to +37.2) and without +22.6 (-2.7 to +38.0); paired cost 7.1 ps (standard error 4.9)
spare-timing,fxdm_demux,final,6.7,0.0,,,,,37de8f1,open timer as for the member: record-1 rebuild +26.9; worst path member_data[708] input with hold buffers +53.4 before; density 0.497 to 0.504 with spares mean +12.8 (+5.6 to +25.8) and without +10.5 (-1.5 to +26.9)
spare-timing,fxdm_top,final,65.7,0.0,,,,,37de8f1,open timer as for the member: record-1 rebuild +97.6; client outputs reach their ports as before and the output budgets' reference moved 32.1 ps earlier; record-4 partitions at density 0.498 to 0.502 with the top's spares mean +52.4 (+11.0 to +73.7) and without +69.8 (+55.4 to +82.9)
member-deep-1,fxdm_member_deep,4_cts,4.7,0.0,25.3,31948,,14407,,floorplan trial as planned (rows abutting; 9.06 um columns; 1 um halos; core 88.99 x 189.00 um at 54.0%): 4 edges over in the placement's trial route but 31948 over on the routing stage's global route (993 nets out of column A's north half on 797 tracks); -408 ps on global-route wires at placement; 1198 clock buffers
member-deep-15,fxdm_member_deep,5_route,-53.4,-163.1,37.9,137,,,,trial: middle strip; 7 um columns; halos 3 um beside and 2.16 um above and below; queue control fenced in the middle strip; slot clock gates copied by quarter; 0 gcell edges short of tracks; setup on global-route wires after repair
member-deep-16,fxdm_member_deep,final,29.1,0.0,14.4,251,0,14393,,as member-deep-15 by make with 11 spare groups; sign-off's timing check passed at +40.8 ps setup (SS) and +12.4 ps hold (FF); spares at the mean point gave +42.7 ps and none +35.3 ps on the same floorplan
member-deep-17,fxdm_member_deep,final,29.3,0.0,14.3,309,0,14426,,12 spare groups (168 cells); die 95.04 x 203.58 um; start utilization 54.34% with spares and 53.89% without; 512 clock buffers and 352 ps insertion at SS; hold is FF
signoff-timing-deep-1,fxdm_member_deep,signoff,36.4,0.0,11.3,,,,,signoff run --only timing on member-deep-17: 8 of 8 checks PASS (slack; clocks with 8.5 ps port skew; electrical; sdc; constrained; exceptions; corners; parasitics); partial runs on the same layout: equiv; placement; grid; macros; routing; lvs; rebuilt and drc (42 of 210 windows) PASS
spares-deep-1,fxdm_member_deep,3_place,-131.3,-283.3,,,,,,spare groups alone on one global placement and legalized before repair: none -283.3 ps TNS; at the mean point -283.0; moved to the emptiest stretch -284.2; 237 to 239 cells moved over 1 um; release member +40.5 / +40.6 / +40.5 ps WNS; WNS is the scan enable's before the tree
signoff-45,fxdm_member_deep,signoff,36.4,0.0,11.3,,0,3105,f40dcb5,whole sign-off of member-deep-17 without --record: every check passes but record (no row yet); mutants 27 of 30 and 19 of 20; coverage 100 and 100; IR 0.51%; 70.6 mW against the plan's 59; bench 18.5 s; deskew 1016 cycles; latency 17
signoff-46,fxdm_member_deep,signoff,,,,,,,f40dcb5,the same with --record; lost unfinished with its machine; no figure kept
hashes-2,release,synth,,,,,,,20a1d47,build10 from an empty build folder on a new machine: check-release-hashes 10 of 10 files equal to release 1.1's table (the metal netlist built by synth-metal after a first run failed on its absence)
bench-load-1,bench,bench,,,,,,,20a1d47,signoff --only bench beside three partition builds and two other bench runs: rtl_simulation_s 42.5 (metal); 50.5 (eco); 41.9 (base); 52.6 (deep) against 18.5 s for deep in signoff-45; the figure follows the machine's load
ci-3,ci,ci,,,,,,,ddcb5c1,.ci/run on a clean clone with an empty HOME; the release levels and then the deep derivative (on the deep member's configuration) in one stream beside other builds: PASS in 1653 s
ci-4,ci,ci,,,,,,,5a1e42a,.ci/run on a clean clone with an empty HOME on 8 cores; release and deep streams side by side (make -j 2) with the deep stream on the deep member's configuration: PASS in 1194 s
ci-5,ci,ci,,,,,,,acbbf93,as ci-4 with the deep top's configuration and its early run on the synthesized netlist; load average 17 to 27 from other builds: PASS in 1549 s (mutants 1028 s and 1163 s of it)
checks-deep-1,fxdm_top_deep,checks,,,,,,,2bb58d6,own checks of the derivative on a build of the deep member (168 spares; 54.34% start utilization) and of the deep top at 4298f1b: scan flush PASS (4 chains of 873 to 874 flops; 8 chains over 20861 flops); reset PASS; targets PASS but the IR drop (no sign-off report yet; member placement estimate 3.88%); hand-off of 62 files checked PASS with 48 figures equal; every fault case rejected
deep-top-1,fxdm_top_deep,final,-20.8,-256.2,12.0,95,0,90620,,first layout of the deep top on the member-deep-17 and release demux views with the release top's clock branches; once extracted the member pins were 32 to 38 ps and the demux pin 18.6 ps behind their targets (the tree stage's estimate put the top's mean 45 ps late); client outputs short; hold is FF
deep-top-2,fxdm_top_deep,final,-1.5,-1.7,13.5,188,0,90623,,clock tree stage estimates wires from the extraction rules: every partition pin within 2 ps of its target at SS and FF; client_data[396] short through three delay cells of hold repair (157 ps at SS); flat check -28.1 ps on client outputs; partial sign-off stopped after func FF hold +13.1 ps
deep-top-3,fxdm_top_deep,final,9.8,0.0,13.3,155,0,90635,,trial: hold repair after the global route keeps 40 ps of setup; delay cells still on client outputs
deep-top-4,fxdm_top_deep,final,-14.1,-113.7,12.7,188,0,90588,,trial: nets from the demux pins to the client port buffers held; the repair buffered at the demux pin instead
deep-top-5,fxdm_top_deep,final,37.6,0.0,13.2,182,0,90529,4298f1b,hold repair leaves the client outputs alone: client +60.7 ps setup at SS and +39.4 ps hold at FF; 20 spare groups (280 cells); IR estimate 0.93%; flat check passes at SS and FF in func and shift
signoff-slack-deep-top-1,fxdm_top_deep,signoff,23.3,0.0,13.1,,,,4298f1b,signoff run --only slack and electrical on deep-top-5: slack 36 of 36 PASS; electrical FAIL on the scan enable slew of spare_11_flop_0 and _1 (452 ps against 320) in every mode and corner
deep-top-6,fxdm_top_deep,final,35.7,0.0,14.9,231,0,90488,b0a0d37,routing stage estimates wires from the extraction rules: no slew violation; global-route WNS -7.0 ps; 440 hold buffers after the global route; flat check passes (rx hold FF +54.4 ps; client +42.4 ps setup SS and +20.0 ps hold FF; member leads 352.1 to 355.0 ps at SS)
signoff-slack-deep-top-2,fxdm_top_deep,signoff,19.4,0.0,13.7,,,,b0a0d37,signoff run --only slack and electrical on deep-top-6: slack 36 of 36 and electrical 13 of 13 PASS; worst setup scan_in[3] to member 3 (+35.7 ps in the flow); worst client output +75.9 ps at SS
signoff-47,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,20a1d47,whole sign-off with --record on build10 (built at 20a1d47) beside other builds: SIGNOFF PASS; figures equal to record-4's; bench 43.7 s under load
signoff-48,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,20a1d47,whole sign-off with --record on build10: SIGNOFF PASS; figures equal to record-4's; bench 33.8 s
signoff-49,fxdm_member_deep,signoff,36.4,0.0,11.3,,0,3105,20a1d47,whole sign-off of member-deep-17 with --record on build10: SIGNOFF PASS; 70.64 mW; IR 0.51%; deskew 1016 cycles; latency 17; 12.4994 G blocks/s; bench 40.4 s beside other builds; its 15 rows are in signoff.csv
signoff-50,fxdm_top,signoff,67.1,0.0,12.0,,0,1340,20a1d47,whole sign-off of the base top with --record on build10: SIGNOFF PASS; 183.1 mW; figures equal to record-4's
signoff-51,fxdm_top-eco,signoff,,,,,,,20a1d47,whole sign-off of the eco revision with --record on build10: its verdict was lost with its machine; the power row that it wrote to signoff.csv (182.6 mW against 182.9 mW) is kept and committed
ci-6,ci,ci,,,,,,,a694288,.ci/run on a clean clone with an empty HOME: FAIL after 4 min 42 s in bench; coverage and mutants of both streams (invalid precompiled header; compiler bus error); a first CI run in the same folder had been stopped by its command line only and its sign-off runs went on building the same benches beside it; not a fault of the project
ci-7,ci,ci,,,,,,,4b0900a,.ci/run on a fresh clone in a new folder with an empty HOME; beside record-5's member sign-off (load average 23 to 32 on 15 cores): PASS in 2015 s (mutants 1494 s and 1565 s of it)
signoff-52,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,a694288,record-5 from an empty build folder on a new machine: SIGNOFF PASS with --record; figures equal to record-4's; bench 49.6 s with CI beside
signoff-53,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,a694288,record-5: SIGNOFF PASS with --record; figures equal to record-4's; bench 46.2 s
signoff-54,fxdm_member_deep,signoff,36.4,0.0,11.3,,0,3105,a694288,record-5: SIGNOFF PASS with --record; figures equal to signoff-49's (70.6 mW; IR 0.51%; deskew 1016 cycles; latency 17; mutants 27 of 30 and 19 of 20); bench 48.5 s
signoff-55,fxdm_top,signoff,67.1,0.0,12.0,,0,1340,a694288,record-5: SIGNOFF PASS with --record; figures equal to record-4's; bench 44.9 s
signoff-56,fxdm_top-eco,signoff,71.2,0.0,11.9,,0,1358,a694288,record-5: SIGNOFF PASS with --record; power 182.6 mW as in signoff-51; bench 42.1 s
signoff-57,fxdm_top-metal,signoff,72.0,0.0,11.9,,0,1358,a694288,record-5: SIGNOFF PASS with --record; power 182.6 mW against 182.9 in record-4 (the bench's workload changed); bench 43.5 s
signoff-58,fxdm_top_deep,signoff,,,,,,,a694288,record-5: first whole sign-off of the deep top; 23 checks passed with no failure (slack; electrical; drc; lvs; grid; power; ir 1.58%; macros; bench 47 s; mutants 28 of 30 and 18 of 20) when the pass was stopped at the end of the work period; routing; constraint checks and record not reported
record-5,release,signoff,,,,,,,a694288,make signoff --record from an empty build folder: six levels SIGNOFF PASS (signoff-52 to -57); stopped in signoff-58 after 5 h 43 min; did not run through
record-5-hashes,release,synth,,,,,,,a694288,check-release-hashes on record-5's build: 10 of 10 files equal to release 1.1's table
record-5-checks,checks,checks,,,,,,,a694288,own checks on record-5's build beside signoff-58 in work folders of their own: base scan; reset; flat timing and targets pass; deep scan; reset; flat timing (rx hold +54.4 ps FF) and targets pass but the deep top's IR item (no sign-off figure); eco and metal checks unfinished at the stop
handoff-5,handoff,handoff,,,,,,,a694288,handoff-deep and check-handoff-deep on record-5's build in a folder of their own: 62 files; 48 figures equal to the folder's reports
build-6,release,gds,,,,,0,,a0e1c06,record-6 layouts from an empty build folder on a new machine: make -j2 gds-fxdm_top gds-fxdm_top_deep; gds-eco; gds-metal synth-metal at 4 threads in 8 min; partitions byte for byte record-5's; base top SS +70.0 ps FF hold +12.8 ps; eco +72.8/+13.4; metal +57.8/+13.4; deep top +41.7/+15.7; no router violation
slack-6-top,fxdm_top,signoff,72.7,0.0,13.2,,,,a0e1c06,signoff --only slack;electrical on build-6's base top: both pass
slack-6-deep,fxdm_top_deep,signoff,26.3,0.0,15.4,,,,a0e1c06,signoff --only slack;electrical on build-6's deep top: both pass
ci-8,ci,ci,,,,,,,ee442e4,.ci/run on a fresh clone with an empty HOME beside signoff-59: PASS in 530 s
signoff-59,fxdm_top,signoff,72.7,0.0,13.2,,0,1313,ee442e4,record-6: SIGNOFF FAIL on levels alone (no passing partition run on this machine yet); 28 checks passed; bench 15.1 s with CI beside
signoff-60,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,ee442e4,record-6: SIGNOFF PASS with --record; layout as record-5; power 38.4 mW and latency 18 from the new workload; bench 14.8 s
signoff-61,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,ee442e4,record-6: SIGNOFF PASS with --record; layout as record-5; power 27.1 mW; latency 18; bench 30.1 s
signoff-62,fxdm_member_deep,signoff,36.4,0.0,11.3,,0,3105,ee442e4,record-6: SIGNOFF PASS with --record; layout as record-5; power 71.0 mW; latency 18; mutants 27 of 30 and 20 of 20; bench 30.5 s
signoff-63,fxdm_top,signoff,72.7,0.0,13.2,,0,1313,ee442e4,record-6: SIGNOFF PASS with --record; new layout; IR 0.86%; power 184.4 mW; mutants 29 of 30 and 19 of 20; bench 30.9 s
signoff-64,fxdm_top-eco,signoff,75.1,0.0,13.2,,0,1331,ee442e4,record-6: SIGNOFF FAIL on frozen alone (the table's removed base cells named release 1.1's base); 29 checks passed
signoff-65,fxdm_top-metal,signoff,66.6,0.0,13.2,,0,1331,ee442e4,record-6: SIGNOFF PASS with --record; frozen against eco: nothing added; removed; resized or moved; 53 nets rerouted; power 183.9 mW; bench 33.9 s
signoff-66,fxdm_top-eco,signoff,75.1,0.0,13.2,,0,1331,b44b3d8,record-6: SIGNOFF PASS with --record after the frozen list was written again; 213 cells added; 76 removed; none moved or resized; 1063 nets rerouted; power 183.9 mW; bench 23.7 s
equiv-eco-6,fxdm_top-eco,equiv,,,,,,,a0e1c06,make equiv-eco equiv-metal on build-6: step 1; step 2 and the metal step EQUIVALENT
record-6-checks,checks,checks,,,,,,,ee442e4,make -k checks checks-eco check-eco-fault checks-metal check-metal-fault on record-6's build beside signoff-67: scan flush; reset; flat timing (no negative slack at SS and FF in both modes) and targets pass for base; eco and metal; grid of eco and metal equal to the base; fault cases rejected
record-6-hashes,release,synth,,,,,,,ee442e4,check-release-hashes on record-6's build: 10 of 10 files equal to release 2.1's table (written from the same build); fault case rejected
handoff-6,handoff,handoff,,,,,,,ee442e4,make handoff check-handoff on record-6's build beside signoff-67: three folders of 62 files; 144 figures equal to the folders' reports
ci-9,ci,ci,,,,,,,05d7a6a,.ci/run on a fresh clone with an empty HOME beside signoff-67: PASS in 815 s
rebuild-6,release,gds,,,,,,,05d7a6a,every level rebuilt to GDS from a second empty build folder at 4 threads in 9 min beside signoff-67: check-release-hashes 10 of 10 files equal to release 2.1's table; the deep top's netlist and DEF and the deep member's DEF equal record-6's byte for byte
signoff-67,fxdm_top_deep,signoff,26.3,0.0,15.4,,0,1339,ee442e4,record-6: first whole SIGNOFF PASS of the deep top with --record in 85 min; IR 1.59%; power 314.5 mW; mutants 28 of 30 and 18 of 20; bench 35.9 s; routing 83 min (two tile-edge markers at 17 um; none at 21.3 um)
record-6-checks-deep,checks,checks,,,,,,,ee442e4,make -k checks-deep on record-6's build after signoff-67: scan flush; reset; flat timing (members within 1.9 to 7.2 ps of the top's mean) and targets (IR 1.59%) pass
handoff-7,handoff,handoff,,,,,,,ee442e4,make handoff-deep check-handoff-deep check-faults-deep on record-6's build: 62 files; 96 figures equal to the folder's reports; six fault cases rejected
record-6,release,signoff,,,,,,,ee442e4,release 2.1 recorded in steps on an empty build folder: seven levels SIGNOFF PASS with --record (signoff-60 to -63; -65 to -67); own checks; release hashes and four hand-off folders pass
ci-10,ci,ci,,,,,,,1ba0188,.ci/run on a fresh clone with an empty HOME beside release-3's member sign-off: PASS in 634 s
signoff-68,fxdm_member,signoff,28.8,0.0,12.5,,0,2911,1ba0188,release-3 on rebuild-6's build from the work folder: SIGNOFF PASS with --release; lock passes; every recorded figure equal; bench 20.3 s
signoff-69,fxdm_demux,signoff,10.1,0.0,12.2,,0,4025,1ba0188,release-3: SIGNOFF PASS with --release; record equal; bench 15.2 s
signoff-70,fxdm_member_deep,signoff,36.4,0.0,11.3,,0,3105,1ba0188,release-3: SIGNOFF PASS with --release; record equal; bench 29.0 s
signoff-71,fxdm_top,signoff,72.7,0.0,13.2,,0,1313,1ba0188,release-3: SIGNOFF PASS with --release; record equal; bench 33.4 s
signoff-72,fxdm_top-eco,signoff,75.1,0.0,13.2,,0,1331,1ba0188,release-3: SIGNOFF PASS with --release; frozen passes; record equal; bench 28.0 s
signoff-73,fxdm_top-metal,signoff,66.6,0.0,13.2,,0,1331,1ba0188,release-3: SIGNOFF PASS with --release; frozen passes; record equal; bench 24.6 s
release-3,release,signoff,,,,,,,1ba0188,--release of six levels on rebuild-6's build from the work folder: SIGNOFF PASS at member; demux; deep member; base top; eco and metal (signoff-68 to -73); deep top; own checks and hand-offs not run
