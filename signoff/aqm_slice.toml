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

[[mode]]
name = "func"
sdc  = ["constraints/aqm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aqm_slice.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
