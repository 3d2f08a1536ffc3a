# =============================================================================
#  pdn_before_grid.tcl  --  denser straps over the register file row
# =============================================================================

# The register files draw almost all of the partition's current through
# their M4 rails. The core straps at 5.4 um cross the 64x64 copy only twice
# per supply, and the copy read 1.06% of drop. The macro grid adds M5 straps
# at a third of that pitch over every register file, tied to the M6 straps above.
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
add_pdn_connect -grid macros -layers {M5 M6}
