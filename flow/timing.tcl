# =============================================================================
#  timing.tcl  --  slow-corner timing of a saved stage
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(TIMING_STAGE)
load_stage $stage func
estimate_parasitics -placement

set reports $out/reports
file mkdir $reports

# -----------------------------------------------------------------------------
#  Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt

# -----------------------------------------------------------------------------
#  Figures
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron] * 1e6}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
set figures [dict create \
  stage $stage \
  setup_wns_ps [format %.1f [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}]] \
  setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
  setup_worst_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  hold_worst_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
  cells $cells \
  area_um2 [format %.1f $cell_area] \
  utilization [format %.3f [expr {$cell_area / $core_area}]]]
set stream [open $reports/${stage}_figures.tcl w]
puts $stream $figures
close $stream
puts "timing: $figures"
