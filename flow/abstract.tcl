# =============================================================================
#  abstract.tcl  --  LEF and slow timing view of a placed partition
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The view is written without the input drivers, which would otherwise count
# into every arc of the model.
set ::view_model 1
load_stage 5_place func
estimate_parasitics -placement

set abstract $::env(ABSTRACT_DIR)
file mkdir $abstract
write_abstract_lef -bloat_occupied_layers $abstract/$level.lef
write_timing_model -library_name ${level}_slow -cell_name $level $abstract/$level.lib
