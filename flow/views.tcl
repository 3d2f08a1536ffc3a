# =============================================================================
#  views.tcl  --  LEF and one corner's timing view of a routed partition
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set final $::env(FINAL_DIR)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# -----------------------------------------------------------------------------
#  Routed design at one corner
# -----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one
# session, every view took the slow clock-to-output, which hides hold at the
# top. The constraints are read without input drivers, which would otherwise
# count into every arc, and after the parasitics, so that the port budgets
# count from the routed tree.
set ::view_model 1
set ::clock_tree_built 1
read_db $out/8_final.odb
read_spef $final/final.spef
read_constraints func
set_propagated_clock [all_clocks]

puts "views: $corner mean clock arrival [format %.1f [mean_clock_arrival clk]] ps"

# -----------------------------------------------------------------------------
#  Views
# -----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
