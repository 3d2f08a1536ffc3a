# =============================================================================
#  route.tcl  --  global route, repair, detailed route and fill
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 6_cts

set reports $out/reports
file mkdir $reports

# -----------------------------------------------------------------------------
#  Global route
# -----------------------------------------------------------------------------

set_global_routing_layer_adjustment $plan_routing_layers 0.25
global_route -congestion_report_file $reports/7_route_congestion.rpt -allow_congestion

# The kit's technology LEF carries no antenna rules, so the check is kept as
# a record and repair would have nothing to act on.
check_antennas -report_file $reports/7_route_antenna.rpt

# -----------------------------------------------------------------------------
#  Repair on global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $plan_setup_margin
repair_timing -hold -hold_margin 5 -max_buffer_percent 40

global_route -start_incremental
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
#  Detailed route
# -----------------------------------------------------------------------------

# The register files stand off the M4 track grid, so their pins get tracks
# of their own, added as a second pattern of that layer's grid.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count step
set offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer box
      if {$shape_layer eq $layer} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($centre - $origin) % $step}]
        if {$offset != 0 && $offset ni $offsets} {
          lappend offsets $offset
        }
      }
    }
  }
}
foreach offset $offsets {
  $grid addGridPatternY [expr {$origin + $offset}] [expr {$count - 1}] $step
}
puts "route: [llength $offsets] M4 track patterns added for register file pins"

detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1

# -----------------------------------------------------------------------------
#  Fill
# -----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 7_route
