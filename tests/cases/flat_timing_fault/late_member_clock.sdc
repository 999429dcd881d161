# Member 3 registers clocked about 400 ps after the rest of the chip, the
# case of design review R23. Read after the top's functional constraints on
# the routed deep top. The member tree's buffers are made 2.4 times slower,
# which takes its 352 ps insertion at SS to about 760 ps. A pin latency would
# replace the propagated arrival instead of adding to it.
set_timing_derate -early -clock -cell_delay 2.4 [get_cells u_member3/clkbuf_*]
set_timing_derate -late -clock -cell_delay 2.4 [get_cells u_member3/clkbuf_*]
