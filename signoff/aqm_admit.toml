# ==============================================================================
# aqm_admit.toml
# Sign-off configuration of the admission partition
# ==============================================================================

include = "signoff/aqm_admit.limits.toml"
design  = "designs/aqm_admit.json"

[files]
synth = "build/aqm_admit/synth.v"
def   = "build/aqm_admit/final.def"
gds   = "build/aqm_admit/final.gds"

# ------------------------------------------------------------------------------
# Port budgets, version 2
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.706]

[[timing.port]]
name      = ["dq_*", "nx_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.760]

[[timing.port]]
name      = ["hd_ptr*"]
modes     = ["func"]
output_ns = [0.0, 0.518]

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
sdc  = ["constraints/aqm_admit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aqm_admit.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Only the bench, which runs the whole design, uses this macro.
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
