# =============================================================================
#  pdn_top.tcl  --  power grid of the top
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
#  Core grid
# -----------------------------------------------------------------------------

# Rails and M5 straps feed the top's own cells. M8 and M9 carry the supply
# over the whole L, and the M5 to M8 stacks land only where the M5 straps
# run, outside the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins $plan_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
foreach strap $plan_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M2 M5}
# A stack from an M5 strap to an M8 strap of 1.6 um took 20 rows of cuts, and
# its M6 and M7 pads then stood 1.536 um tall. The kit's deck allows M6 at
# most 640 nm across its direction (M6.W.2, 403 markers), and where the V7
# array had one row more than the V6 array its end cut lacked the M7
# enclosure on two opposite sides (V7.M7.EN.1, 80 markers). Eight rows give
# pads of 600 nm, and the same count on every cut layer of the stack.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
#  Macro grids
# -----------------------------------------------------------------------------

# The banks have their rails on M4 and take vias from the M5 straps. The
# slices' upright M5 supply pins meet the M8 straps in via stacks alone, which
# leaves M6 and M7 over them to the top's buses.
define_pdn_grid -name banks -macro -cells fakeram7_2048x39 -voltage_domains CORE \
  -halo [concat $plan_macro_halo $plan_macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

define_pdn_grid -name slices -macro -cells aqm_slice -voltage_domains CORE \
  -halo [concat $plan_macro_halo $plan_macro_halo]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# The admission partition's supply pins run on M6, parallel to the M8 straps.
# Joined directly, a pin under a strap became one via array across the whole
# partition, whose M7 pads closed every vertical M7 track over it. Upright M7
# straps cross both instead. Their V6 cuts are 288 nm long, so they are
# spaced 340 nm along M6 and 80 nm across it to keep the 45 nm cut spacing.
define_pdn_grid -name admission -macro -cells aqm_admit -voltage_domains CORE \
  -halo [concat $plan_macro_halo $plan_macro_halo]
add_pdn_stripe -grid admission -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid admission -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid admission -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen
