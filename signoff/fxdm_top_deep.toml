include = "signoff/fxdm_top_deep.limits.toml"
name = "fxdm_top_deep"
design = "designs/fxdm_top_deep.json"

[files]
synth = "build/fxdm_top_deep/synth.v"
def = "build/fxdm_top_deep/final.def"
gds = "build/fxdm_top_deep/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxdm_top_deep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxdm_top_deep_shift.sdc"]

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

# Hardened partitions: the deep member, and the release 1.1 demux unchanged
[[macro]]
name = "fxdm_member_deep"
lef = "build/fxdm_member_deep/views/fxdm_member_deep.lef"
gds = "build/fxdm_member_deep/views/fxdm_member_deep.gds"
lib = { slow = "build/fxdm_member_deep/views/fxdm_member_deep_SS.lib", typical = "build/fxdm_member_deep/views/fxdm_member_deep_TT.lib", fast = "build/fxdm_member_deep/views/fxdm_member_deep_FF.lib" }

[[macro]]
name = "fxdm_demux"
lef = "build/fxdm_demux/views/fxdm_demux.lef"
gds = "build/fxdm_demux/views/fxdm_demux.gds"
lib = { slow = "build/fxdm_demux/views/fxdm_demux_SS.lib", typical = "build/fxdm_demux/views/fxdm_demux_TT.lib", fast = "build/fxdm_demux/views/fxdm_demux_FF.lib" }

# Committed pin order and partition abstracts, equal to those just built
[[rebuilt]]
committed = "views/fxdm_top_deep_pins.txt"
built = "build/fxdm_top_deep/views/fxdm_top_deep_pins.txt"

[[rebuilt]]
committed = "views/fxdm_top_deep_spares.txt"
built = "build/fxdm_top_deep/views/fxdm_top_deep_spares.txt"

[[rebuilt]]
committed = "views/fxdm_member_deep.lef"
built = "build/fxdm_member_deep/views/fxdm_member_deep.lef"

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

# Outputs and inputs that the specification fixes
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
