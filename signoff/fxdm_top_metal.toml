include = "signoff/fxdm_top.limits.toml"
name = "fxdm_top-$revision"
design = "designs/fxdm_top_metal.json"

# The metal revision is the ECO revision with the CRC seen flags, made on its
# routed database by rewiring spare cells.
[vars]
revision = "metal"
step = "build/metal"

[files]
synth = "$step/fxdm_top/synth.v"
def = "$step/fxdm_top/final.def"
gds = "$step/fxdm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxdm_top_shift.sdc"]

# Port budgets beside the specification's, derived in the timing budgets document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.331]
output_ns = [0.0, 0.331]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Hardened partitions, unchanged from the base revision
[[macro]]
name = "fxdm_member"
lef = "build/fxdm_member/views/fxdm_member.lef"
gds = "build/fxdm_member/views/fxdm_member.gds"
lib = { slow = "build/fxdm_member/views/fxdm_member_SS.lib", typical = "build/fxdm_member/views/fxdm_member_TT.lib", fast = "build/fxdm_member/views/fxdm_member_FF.lib" }

[[macro]]
name = "fxdm_demux"
lef = "build/fxdm_demux/views/fxdm_demux.lef"
gds = "build/fxdm_demux/views/fxdm_demux.gds"
lib = { slow = "build/fxdm_demux/views/fxdm_demux_SS.lib", typical = "build/fxdm_demux/views/fxdm_demux_TT.lib", fast = "build/fxdm_demux/views/fxdm_demux_FF.lib" }

# The committed pin order holds for this revision too, as read from its
# final layout, and the partition abstracts are the committed ones.
[[rebuilt]]
committed = "views/fxdm_top_pins.txt"
built = "build/metal/fxdm_top/views/fxdm_top_pins.txt"

[[rebuilt]]
committed = "views/fxdm_member.lef"
built = "build/fxdm_member/views/fxdm_member.lef"

[[rebuilt]]
committed = "views/fxdm_demux.lef"
built = "build/fxdm_demux/views/fxdm_demux.lef"

[[inserted]]
hold = { scan_en = 0, "u_member*/scan_in*" = 0, "u_demux/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, through the partitions' scan pins, which the RTL ties to 0"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_register_file.acknowledge", "u_register_file.core_ready"]
reason = "four-phase request and acknowledge, and the core-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata", "u_register_file.response_error", "u_register_file.response_rdata"]
reason = "held stable while the request or the acknowledge that qualifies them is up"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_resetn"]
modes = ["func"]
reason = "asynchronous reset pins, each with a reset synchronizer of its own"

# Inputs that the specification fixes
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every access is a single word, so burst and protection are ignored, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

# Code that no input reaches
[[coverage.exclude]]
module = "fxdm_top_ahb_slave"
text = ["default: begin"]
reason = "the transfer state holds one of its five named codes from reset on, so the arm for the three unused codes is never taken"

[[coverage.exclude]]
module = "fxdm_top_register_file"
text = ["default: begin"]
reason = "the access state holds one of its five named codes from reset on, so the arm for the three unused codes is never taken"

# The change is made on the ECO revision's routed database with metal alone:
# every cell, fill included, stays where it was, and only the pins of spare
# cells, of four read data registers and of two revision bits change nets.
# The wiring layers that the table leaves out are these:
#   M1 and V1: the spare cells' pins are reached there, and so are the pins
#     of every rerouted net.
#   M2 to M5 and V2 to V4: the changed nets are rerouted on them.
#   V5, M6, V6 and M7: the router may take free tracks up to M7 for a changed
#     net, as in the ECO stage. The top's straps on M6 and M7, and its rails
#     and vias on every layer, are held by the supply grid check of our own,
#     which compares each supply net's special wiring with the base's.
# Nothing of the top lies above M7, so V7 and up stay in the table.
[frozen]
start = "build/eco/fxdm_top/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
