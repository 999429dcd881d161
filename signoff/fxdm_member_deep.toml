include = "signoff/fxdm_member_deep.limits.toml"
name = "fxdm_member_deep"
design = "designs/fxdm_member_deep.json"

[files]
synth = "build/fxdm_member_deep/synth.v"
def = "build/fxdm_member_deep/final.def"
gds = "build/fxdm_member_deep/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxdm_member_deep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxdm_member_deep_shift.sdc"]

# Port budgets, derived in the timing budgets document. The first entry
# that names a port binds it, so "*" comes last in each mode.
[[timing.port]]
name = ["rx_data", "rx_valid"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["rd_data", "rd_ready", "rd_frame", "rd_frame_taken", "oh_lock", "mf_lock", "crc_error", "oh_c", "oh_cr", "oh_ca", "frame_start", "fill", "overflow"]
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
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The partition is tested where it stands, in the top's bench, which also
# holds the other partition's SRAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Committed abstract view and pin order, equal to those just built
[[rebuilt]]
committed = "views/fxdm_member_deep.lef"
built = "build/fxdm_member_deep/views/fxdm_member_deep.lef"

[[rebuilt]]
committed = "views/fxdm_member_deep_pins.txt"
built = "build/fxdm_member_deep/views/fxdm_member_deep_pins.txt"

[[rebuilt]]
committed = "views/fxdm_member_deep_spares.txt"
built = "build/fxdm_member_deep/views/fxdm_member_deep_spares.txt"
