# =============================================================================
#  congestion.tcl  --  global route of the placed design, for overflow only
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_place

set reports $out/reports
file mkdir $reports
set report $reports/5_place_congestion.rpt
file delete -force $report

# The routes are not kept. The same 25% reduction of every layer as the
# router's later stages is applied, so overflow here means overflow there.
set_global_routing_layer_adjustment $plan_routing_layers 0.25
global_route -allow_congestion -congestion_report_file $report

set overflow 0
set edges 0
if {[file exists $report]} {
  set stream [open $report]
  foreach {match amount} [regexp -all -inline {congestion:(\d+)} [read $stream]] {
    incr overflow $amount
    incr edges
  }
  close $stream
}
set stream [open $reports/5_place_congestion.tcl w]
puts $stream [list overflow $overflow congested_edges $edges]
close $stream
puts "congestion: overflow $overflow tracks on $edges gcell edges"
