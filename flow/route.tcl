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

# -----------------------------------------------------------------------------
#  Register file pin columns
# -----------------------------------------------------------------------------

# The 128x64 register file has its M4 rails 24 nm from its pins (the 64x64
# keeps 72 nm). A via dropped onto such a pin carries an M4 patch into the
# rail, which the router left as 59 shorts. V4 is blocked over the pin column
# and the gap, so these pins are reached along M4 from outside the macro.
set block [ord::get_db_block]
set cut [[ord::get_db_tech] findLayer V4]
set gap [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set low ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {$low eq ""} {
      lassign [list [$pin xMin] [$pin xMax]] low high
    }
    set low [expr {min($low, [$pin xMin])}]
    set high [expr {max($high, [$pin xMax])}]
  }
  if {$low eq ""} {
    continue
  }
  if {$low == [$box xMin]} {
    set high [expr {$high + $gap}]
  } else {
    set low [expr {$low - $gap}]
  }
  odb::dbObstruction_create $block $cut $low [$box yMin] $high [$box yMax]
  incr blocked
}
puts "route: V4 blocked over the pin columns of $blocked register files"

level_step route_before_global
global_route -congestion_report_file $reports/7_route_congestion.rpt -allow_congestion

# The kit's technology LEF carries no antenna rules, so the check is kept as
# a record and repair would have nothing to act on.
check_antennas -report_file $reports/7_route_antenna.rpt
level_step route_after_global

# -----------------------------------------------------------------------------
#  Repair on global routes
# -----------------------------------------------------------------------------

# Hold was met with margin behind the tree. Here it is only mended where it
# fails, and with few buffers, because each round of hold buffers crowded
# the die further and cost setup on the next global route.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $plan_setup_margin
repair_hold -hold_margin 0 -max_buffer_percent 5
buffer_bare_ports route none

global_route -start_incremental
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
#  Detailed route
# -----------------------------------------------------------------------------

# A level's own steps may bound the router's iterations (detailed_route_args).
set route_args [expr {[info exists ::detailed_route_args] ? $::detailed_route_args : ""}]
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1 {*}$route_args

# The router ends a call once its count of violations stops falling, and a
# further call goes on from the wires it left. On the slice one call left 55
# violations in the packet-input corner.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

for {set call 2} {$call <= 3 && [route_violations $reports/7_route_drc.rpt] > 0} {incr call} {
  puts "route: [route_violations $reports/7_route_drc.rpt] violations left, call $call"
  detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1 {*}$route_args
}

# -----------------------------------------------------------------------------
#  Fill
# -----------------------------------------------------------------------------

# The filler placer wants a filler of each threshold voltage that stands in
# the rows, because the implant layers differ.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 7_route
