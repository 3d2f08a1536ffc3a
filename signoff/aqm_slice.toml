# ==============================================================================
# aqm_slice.toml
# Sign-off configuration of the port slice
# ==============================================================================

include = "signoff/aqm_slice.limits.toml"
design  = "designs/aqm_slice.json"

[files]
synth = "build/aqm_slice/synth.v"
def   = "build/aqm_slice/final.def"
gds   = "build/aqm_slice/final.gds"

# ------------------------------------------------------------------------------
# Port budgets, version 2
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["rsp_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.760]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc  = ["constraints/aqm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aqm_slice.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Only the bench, which runs the whole design, uses this macro.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Only the bench, which runs the whole design, uses this macro.
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
