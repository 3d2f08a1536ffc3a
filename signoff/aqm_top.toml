# ==============================================================================
# aqm_top.toml
# Sign-off configuration of the assembled top level
# ==============================================================================

# The bump feed points are generated from the floorplan by flow/ir_sources.py
# and must be written again whenever the outline or the M9 straps move.
include = ["signoff/aqm_top.limits.toml", "signoff/aqm_top.bumps.toml"]
design  = "designs/aqm_top.json"
patience = 4

# A single group may be run on a development layout with -D layout=DEF.
[vars]
layout = "build/aqm_top/final.def"

[files]
synth = "build/aqm_top/synth.v"
def   = "$layout"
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

[[crossing]]
scheme = "reset"
from   = ["u_apb.u_apb_reset_sync.u_sync.sync_out"]
reason = "the APB side's synchronised reset, into a two-stage synchroniser of the core domain that holds the core side of the register handshake idle"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready", "u_apb.request", "u_apb.u_core.response"]
reason = "the register handshake's request and response levels and the core's ready flag, each into a two-stage synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write", "u_apb.request_addr", "u_apb.request_wdata"]
reason = "request fields, held by the APB side from before the request rises until the response is seen; the core side captures them when it takes the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_core.response_error", "u_apb.u_core.response_rdata"]
reason = "response fields, held by the core side from before the response rises until the request falls; the APB side captures them after the synchronised response"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the register block starts a transfer on apb_psel alone, which APB3 follows with apb_penable in the next cycle, so that a transfer whose setup phase falls in the last cycles of an APB reset is still answered"
