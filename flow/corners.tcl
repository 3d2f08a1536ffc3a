# =============================================================================
#  corners.tcl  --  slow and fast corners for the stages after placement
# =============================================================================

# The stage is started with LIBERTY and BLOCK_LIBS empty, so that setup.tcl
# reads no library and the corners can still be defined here. Partitions come
# with one view for each corner.
define_corners slow fast
foreach liberty [concat $::env(SLOW_LIBERTY) [expr {[info exists ::env(SLOW_BLOCK_LIBS)] ? $::env(SLOW_BLOCK_LIBS) : ""}]] {
  read_liberty -corner slow $liberty
}
foreach liberty [concat $::env(FAST_LIBERTY) [expr {[info exists ::env(FAST_BLOCK_LIBS)] ? $::env(FAST_BLOCK_LIBS) : ""}]] {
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
