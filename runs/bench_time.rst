Run bench-time: where the errors run's cycles go
================================================

Sign-off adds up the simulation time of the bench's three runs, which run side
by side. On a machine loaded by other jobs (``--only bench``, one level at a
time) they took these times:

=========  ==========================  =================  ==============  =======
Revision   Errors run                  Workload run       Regs run        Sum
=========  ==========================  =================  ==============  =======
base       699,909 cycles, 20.3 s      338,300, 14.8 s    22,853, 1.3 s   36.4 s
metal      740,617 cycles, 25.3 s      438,480, 18.0 s    22,853, 1.3 s   43.5 s
deep       741,745 cycles, 27.8 s      438,480, 18.4 s    22,853, 1.1 s   46.8 s
=========  ==========================  =================  ==============  =======

The time follows the cycles. A profile of the metal errors run puts about 90%
of the simulator's time in the design's own code (members, demux and the
top's logic) and under 10% in the bench's streams, scoreboard and timing
controls, so making the bench's code faster would gain little.

Errors run by phase
-------------------

The cycles below are those at which each phase ends, from the run's log.

===============================================================  ========  ========  ========
Phase                                                            base      metal     deep
===============================================================  ========  ========  ========
Frame 15, streams lock (register map, AHB reset sweeps, tables)  109,709   109,709   110,221
Frame 16, skew one cycle beyond the depth, to the alignment      218,846   218,846   219,358
Frame 17, first write phase, CRC seen A, headroom, AHB reset     327,971   327,971   328,483
Frames 18 and 19, error frame and 3A out of Lock                 546,222   546,222   546,734
Frame 20, second write phase and CRC seen B, to the core reset   587,644   587,644   588,157
Frame 21, restarted streams lock                                 698,313   698,310   699,335
Frame 22, window after the reset (ECO levels), drain, overflow   699,909   740,617   741,745
===============================================================  ========  ========  ========

Six whole OH frames of 109,125 cycles make up 88% of the metal run. The rest
is the window of three OH periods in frame 20 and, in the ECO levels, the one
in frame 22. Each frame holds a case that needs a frame start of its own:

- Lock comes one OH frame after the first frame start, after power-on and
  again after the core reset (frames 15 and 21).
- An instance that leaves Lock in frame 18 hunts until the frame start of
  frame 19 and enters Lock at that of frame 20, so frame 19 has no traffic.
- The error frame must follow an aligned frame in traffic, because it checks
  that a C change on 0A with nothing armed leaves the routing alone and
  carries the run's frame boundary in traffic.
- The skew alarm is judged at the last frame start of a frame in which all
  eight instances are in Lock. The readers trail the latest member, so a
  frame with the skew alarm delivers nothing, and it cannot share a frame
  with an alignment.

The order of the phases can change, but every order needs the same frames.
Moving the skew alarm to the start of another frame costs that frame's
alignment or its traffic. Putting it into frame 18, as the skew of a later
frame while aligned, would save 109,125 cycles (about 15%, or 3 to 4 s) but
lose the two checks of the error frame named above. Within the frames the
waits are already short. The run ends about 1,400 cycles after the last
window, and the streams restart about 1,000 cycles after the core reset.

Result
------

No cycle of the errors run was cut, and the bench is unchanged. The target
of 32 s per level stays missed after three attempts. With the workload run at
14.8 to 18.4 s under load, the errors run would have to be 22% (base) to 55%
(deep) shorter, and even the skew alarm's trade above would leave the metal
and deep levels at about 40 and 43 s.
