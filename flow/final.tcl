# =============================================================================
#  final.tcl  --  extracted timing, figures and hand-off views
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage $::env(FINAL_INPUT) func

set reports $out/reports
file mkdir $reports
set final $::env(FINAL_DIR)

# -----------------------------------------------------------------------------
#  Views
# -----------------------------------------------------------------------------

# The DEF is written ahead of extraction, which drops the router's patches.
level_step final_before_views
write_def $final/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final/final.v
save_stage 8_final

# -----------------------------------------------------------------------------
#  Extracted timing
# -----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/8_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $reports/8_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_limits.rpt
report_clock_skew > $reports/8_final_skew.rpt
report_wire_length -summary > $reports/8_final_wire.rpt
detailed_route -check_only -output_drc $reports/8_final_drc.rpt

# -----------------------------------------------------------------------------
#  Figures
# -----------------------------------------------------------------------------

proc worst {delay scene} {
  with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1]
  # The clock named clk, not a clock whose name ends in clk (apb_clk).
  if {[regexp -line {^\s*clk\s+(-?[0-9.]+)} $text -> value]} {
    return $value
  }
  return "none"
}

proc total {delay} {
  with_output_to_variable text [list report_tns -$delay -digits 1]
  if {[regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    return $value
  }
  return "none"
}

set drc_markers 0
if {[file exists $reports/8_final_drc.rpt]} {
  set stream [open $reports/8_final_drc.rpt]
  set drc_markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units) ** 2}]
}
set wire 0
foreach net [$block getNets] {
  set wire_object [$net getWire]
  if {$wire_object ne "NULL"} {
    set wire [expr {$wire + [$wire_object getLength] / double($units)}]
  }
}
set figures [dict create \
  stage 8_final \
  setup_worst_slow_ps [worst max slow] \
  setup_tns_ps [total max] \
  hold_worst_fast_ps [worst min fast] \
  drc_markers $drc_markers \
  wire_um [format %.0f $wire] \
  cells $cells \
  area_um2 [format %.1f $cell_area]]
set stream [open $reports/8_final_figures.tcl w]
puts $stream $figures
close $stream
puts "final: $figures"
