include = "signoff/fxdm_demux.limits.toml"
name = "fxdm_demux"
design = "designs/fxdm_demux.json"

[files]
synth = "build/fxdm_demux/synth.v"
def = "build/fxdm_demux/final.def"
gds = "build/fxdm_demux/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxdm_demux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxdm_demux_shift.sdc"]

# Port budgets, derived in the timing budgets document. The first entry
# that names a port binds it, so "*" comes last in each mode.
[[timing.port]]
name = ["member_data", "sched_req", "sched_write", "sched_table", "sched_entry", "sched_word", "sched_wdata"]
modes = ["func"]
input_ns = [0.0, 0.681]

[[timing.port]]
name = ["cal_active", "sched_done", "sched_error", "sched_rdata", "client_data", "client_valid", "client_id"]
modes = ["func"]
output_ns = [0.0, 0.681]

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

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The partition is tested where it stands, in the top's bench, which also
# holds the other partition's SRAMs.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Committed abstract view and pin order, equal to those just built
[[rebuilt]]
committed = "views/fxdm_demux.lef"
built = "build/fxdm_demux/views/fxdm_demux.lef"

[[rebuilt]]
committed = "views/fxdm_demux_pins.txt"
built = "build/fxdm_demux/views/fxdm_demux_pins.txt"

[[rebuilt]]
committed = "views/fxdm_demux_spares.txt"
built = "build/fxdm_demux/views/fxdm_demux_spares.txt"
