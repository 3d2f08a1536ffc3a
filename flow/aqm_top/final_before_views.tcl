# =============================================================================
#  final_before_views.tcl  --  clock arrivals of the routed top
# =============================================================================

# Wires are estimated from placement here, because extraction comes later.
source [file join $flow_dir aqm_top clock_report.tcl]
set block [ord::get_db_block]
estimate_parasitics -placement
top_clock_report $reports/8_final_top_clocks.rpt
