# Demux registers clocked about 400 ps after the rest of the chip, the case
# of design review R8. Read after the top's functional constraints. Ideal
# clocks take the pin latency, and propagated clocks the demux tree's buffers
# made four times slower.
set_clock_latency 400 [get_pins u_demux/*/CLK]
set_timing_derate -early -clock -cell_delay 4.0 [get_cells u_demux/clkbuf_*]
set_timing_derate -late -clock -cell_delay 4.0 [get_cells u_demux/clkbuf_*]
