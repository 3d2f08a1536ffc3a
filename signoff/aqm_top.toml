# ==============================================================================
# aqm_top.toml
# Sign-off configuration of the assembled top level
# ==============================================================================

# The bump feed points are generated from the floorplan by flow/ir_sources.py
# and must be written again whenever the outline or the M9 straps move.
include = ["signoff/aqm_top.limits.toml", "signoff/aqm_top.bumps.toml"]
design  = "designs/aqm_top.json"
patience = 4

[files]
synth = "build/aqm_top/synth.v"
def   = "build/aqm_top/final.def"
gds   = "build/aqm_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aqm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aqm_top.shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "aqm_slice"
lef  = "build/aqm_slice/views/aqm_slice.lef"
gds  = "build/aqm_slice/final.gds"
lib  = { slow = "build/aqm_slice/views/aqm_slice.SS.lib", typical = "build/aqm_slice/views/aqm_slice.TT.lib", fast = "build/aqm_slice/views/aqm_slice.FF.lib" }

[[macro]]
name = "aqm_admit"
lef  = "build/aqm_admit/views/aqm_admit.lef"
gds  = "build/aqm_admit/final.gds"
lib  = { slow = "build/aqm_admit/views/aqm_admit.SS.lib", typical = "build/aqm_admit/views/aqm_admit.TT.lib", fast = "build/aqm_admit/views/aqm_admit.FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each into a two-stage synchroniser of its own domain"
