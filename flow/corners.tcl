# =============================================================================
#  corners.tcl  --  slow and fast corners for the stages after placement
# =============================================================================

# The stage is started with LIBERTY empty, so that setup.tcl reads no library
# and the corners can still be defined here.
define_corners slow fast
foreach liberty $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}

# -----------------------------------------------------------------------------
#  Constraints behind the tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands.
proc load_clocked_stage {name {mode layout}} {
  set ::clock_tree_built 1
  load_stage $name $mode
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
