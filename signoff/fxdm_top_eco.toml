include = "signoff/fxdm_top.limits.toml"
name = "fxdm_top-$revision"
design = "designs/fxdm_top_eco.json"

# The ECO revision is step 2 of the ECO stage. -D step=build/eco/step1 judges
# step 1 alone, where the frozen exceptions of the second change match nothing
# and fail.
[vars]
revision = "eco"
step = "build/eco"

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
built = "build/eco/fxdm_top/views/fxdm_top_pins.txt"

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

# The changes are made on the base revision's routed database in two steps,
# one for each change, and no cell of the base moves. The wiring layers that
# the table leaves out are these:
#   M1 and V1: the new cells' pins are reached there, and so are the pins of
#     every rerouted net.
#   M2 to M5 and V2 to V4: the changed nets and their neighbours are rerouted
#     on them.
#   V5, M6, V6 and M7: the channel between the member row and the demux has
#     too few free tracks on M2 to M5, so rerouted nets also take free tracks
#     here beside the base wiring. The top's straps on M6 and M7, and its rails
#     and vias on every layer, are held by the supply grid check of our own,
#     which compares each supply net's special wiring with the base's.
# Nothing of the top lies above M7, so V7 and up stay in the table.
[frozen]
start = "build/fxdm_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
  "u_calendar.disagreement_pulse*",
  "u_register_file.agreement_alarm*",
  "u_register_file.headroom_threshold*",
  "u_register_file.headroom_flag*",
  "u_alarm_counters.mux_alarm[7]*",
  # removed base cells, written by flow/eco/frozen_except.py
  # 10 from build/eco/step1/fxdm_top/reports/eco_step.txt
  "_03838_", "_03839_", "_03844_", "_03845_", "_03846_", "_05542_",
  "_05543_", "_05544_", "_05546_", "_05553_",
  # 65 from build/eco/fxdm_top/reports/eco_step.txt
  "_03835_", "_03836_", "_03837_", "_03840_", "_03841_", "_03842_",
  "_03843_", "_03852_", "_03854_", "_03856_", "_03859_", "_03860_",
  "_03861_", "_03862_", "_03863_", "_03864_", "_03866_", "_03867_",
  "_03879_", "_03880_", "_03881_", "_03883_", "_03884_", "_03885_",
  "_03890_", "_03891_", "_03894_", "_03896_", "_03899_", "_03900_",
  "_03901_", "_03902_", "_03905_", "_03906_", "_03909_", "_03910_",
  "_03911_", "_03912_", "_03915_", "_03916_", "_03917_", "_03919_",
  "_03921_", "_03922_", "_03923_", "_03926_", "_03927_", "_03928_",
  "_03930_", "_03932_", "_03933_", "load_slew5243", "load_slew5261", "load_slew5269",
  "load_slew5270", "load_slew5271", "load_slew5276", "load_slew5283", "load_slew5290", "load_slew5325",
  "load_slew5385", "load_slew5640", "load_slew5641", "load_slew5661", "load_slew5662",
  # end of removed base cells
]
reason = "the fifteen registers that the two changes add join existing leaves of the clock tree, and mux_alarm[7] replaces a tie cell of the base revision. The cells removed are gates, tie cells and buffers of the replaced cones, which drive nothing in the ECO revision."

# Each change adds at most 300 cells and moves at most 1% of the top's cells.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved_pct"
value = "100.0 * cells_moved / placed_cells"
max = 1.0
