# ==============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ==============================================================================

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that the sign-off
# comparison with the RTL pairs them one to one until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set options [list -top $top]
foreach block $::env(SYNTH_BLOCKS) {
    lappend options -blackbox $block
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# ------------------------------------------------------------------------------
# Hierarchy
# ------------------------------------------------------------------------------

# The bank controllers and their decoders keep their borders at the top, so
# that a change elsewhere does not remap the decode cone, and their cells keep
# the instance path that the floorplan's placement guidance matches.
set kept_modules [dict create aqm_top {aqm_bank_ctrl aqm_secded_dec}]
if {[dict exists $kept_modules $top]} {
    set_keep_hierarchy -in_place [dict get $kept_modules $top]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers, so the
# estimate must not add or take away the clock tree's latency at the ports.
set_layout_estimate -figures {latency 0}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths $out/synth.v
write_register_record $out/synth_registers.tsv

report_results                     > $out/synth_results.txt
report_estimate -path_count 4      > $out/synth_estimate.txt
report_checks -path_count 20       > $out/synth_paths.txt
report_checks -format end -path_count 200 > $out/synth_ends.txt
report_cell_usage -flat            > $out/synth_cells.txt
report_check_types -violators      > $out/synth_electrical.txt
report_self_check                  > $out/synth_self_check.txt
