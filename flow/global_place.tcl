# =============================================================================
#  global_place.tcl  --  timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan_swap

global_placement -timing_driven -density $plan_place_density

save_stage 3_global_place
