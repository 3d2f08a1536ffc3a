# =============================================================================
#  hold_repair.tcl  --  hold repair of the top without SLVT cells
# =============================================================================

# Hold repair wants delay, and an SLVT cell gives the least of it for its
# area and the most leakage. The layout of top_burn_views held 5,019 hold
# buffers from the tree stage and 25.4% SLVT cells, over the limit of 25%.
# The top's hold repair therefore takes the delay cells and the LVT and RVT
# buffers only, in both stages that repair hold. Setup repair keeps SLVT.
proc ::repair_hold {args} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set_dont_use $slvt
  repair_timing -hold {*}$args
  unset_dont_use $slvt
  set_dont_use $::env(DONT_USE)
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
