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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
