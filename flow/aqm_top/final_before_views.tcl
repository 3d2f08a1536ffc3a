# =============================================================================
#  final_before_views.tcl  --  clock arrivals of the routed top, extraction
# =============================================================================

# Wires are estimated from placement here, because extraction comes later.
source [file join $flow_dir aqm_top clock_report.tcl]
set block [ord::get_db_block]
estimate_parasitics -placement
top_clock_report $reports/8_final_top_clocks.rpt

# A first full pass with the route gate open keeps its shorts, which stop
# extraction. Such a pass extracts with the connection faults allowed, so
# that it still gives its parasitics and views.
if {[info exists ::env(ROUTE_GATE)] && $::env(ROUTE_GATE) eq "open"} {
  rename ::extract_parasitics ::extract_parasitics_strict
  proc ::extract_parasitics {args} {
    uplevel 1 [list ::extract_parasitics_strict {*}$args -allow_connection_faults]
  }
}
