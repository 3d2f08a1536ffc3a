# =============================================================================
#  place_repair.tcl  --  electrical and timing repair, detailed placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_scan_stitch

# -----------------------------------------------------------------------------
#  Repair on placement wires
# -----------------------------------------------------------------------------

# The clock stays ideal until the tree is built, so only setup is repaired
# here. The scan enable gets its buffer tree from the fanout limit.
estimate_parasitics -placement
set_max_fanout $plan_max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $plan_setup_margin

# -----------------------------------------------------------------------------
#  Legal placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Legalising moves the repaired cells off their ideal spots, which costs the
# long dequeue and link paths most, so setup is repaired once more on the
# legal placement and legalised again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $plan_setup_margin
detailed_placement
check_placement -verbose

save_stage 5_place
