# =============================================================================
#  route_before_global.tcl  --  cell buses kept from turning under u_admit
# =============================================================================

# The 4 um channel under u_admit holds 62 M6 tracks, far too few for cw2 and
# cw3 to turn east in, so most of M6 is closed in its east half, where the
# buses come down. Closing it over the whole width, and in every channel,
# crowded the packet inputs of the slices and their hold buffers at the
# west ends.
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set admit [[$block findInst u_admit] getBBox]
set below [[$block findInst u_slice1] getBBox]
set x1 [expr {([$below xMin] + [$below xMax]) / 2.0 / $units_per_um}]
set x2 [expr {[$below xMax] / double($units_per_um)}]
set y1 [expr {[$below yMax] / double($units_per_um)}]
set y2 [expr {[$admit yMin] / double($units_per_um)}]
set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment 0.9
puts [format "aqm_top: M6 closed to 10%% under u_admit, x %.2f to %.2f, y %.2f to %.2f" $x1 $x2 $y1 $y2]
