# =============================================================================
#  global_place.tcl  --  timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_scan_swap
level_step place_before_global

# A level may ask for placement that also spreads cells where the global
# route of a trial is crowded.
set options {}
if {[info exists plan_routability_driven] && $plan_routability_driven} {
  lappend options -routability_driven
}

# A level with fences may leave the netlist to placement repair. The buffers
# that timing-driven placement adds join no group, so the fences keep them
# out, and with most free rows fenced they gathered where rows were free.
if {[info exists plan_keep_place_buffers] && !$plan_keep_place_buffers} {
  lappend options -keep_resize_below_overflow 0
}
global_placement -timing_driven {*}$options -density $plan_place_density

# The fences only guide global placement. The legaliser keeps every cell that
# is not a member out of a fence, and the buffers that repair adds join no
# group, so the fences go before repair and the units stay where they are.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 3_global_place
