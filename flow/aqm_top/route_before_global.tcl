# =============================================================================
#  route_before_global.tcl  --  cell buses kept out of the channels on M6
# =============================================================================

# The 4 um channels between partitions hold 62 M6 tracks, far too few for a
# bus to turn east in. Closing most of M6 there makes cw2 and cw3 turn over
# u_slice1 and u_slice0, where the top has M6 to itself.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[string match aqm_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions [lsort -integer -index 2 $partitions]
set units_per_um [$block getDbUnitsPerMicron]
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set x1 [expr {max([lindex $lower 1], [lindex $upper 1]) / double($units_per_um)}]
  set x2 [expr {min([lindex $lower 3], [lindex $upper 3]) / double($units_per_um)}]
  set y1 [expr {[lindex $lower 4] / double($units_per_um)}]
  set y2 [expr {[lindex $upper 2] / double($units_per_um)}]
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment 0.9
  puts [format "aqm_top: M6 closed to 10%% between %s and %s, y %.2f to %.2f" \
    [lindex $lower 0] [lindex $upper 0] $y1 $y2]
}
