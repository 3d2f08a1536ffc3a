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
# slices' upright M5 supply pins meet M8 straps of their own in via stacks
# alone, which leaves M6 and M7 over them to the top's buses.
define_pdn_grid -name banks -macro -cells fakeram7_2048x39 -voltage_domains CORE \
  -halo [concat $plan_macro_halo $plan_macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

define_pdn_grid -name slices -macro -cells aqm_slice -voltage_domains CORE \
  -halo [concat $plan_macro_halo $plan_macro_halo]
# Each slice's supply pins are 21 M5 stripes of 0.12 um a net, 60 um long.
# Their M8 straps stand every 10 um, so that no point of a stripe lies more
# than 5 um from a stack (with the core's straps every 20 um, a stripe held
# up to 10 um of 0.12 um M5 between stacks), and one pair straddles the
# slice's middle row, 1.3 um each side, where sign-off's drop check feeds a
# partition's current into its supply pins. The offset counts from the
# slice's outline less its halo; pdngen puts the pair's first strap 0.244 um
# above it on the M8 grid, and the check below stops the stage if the pair
# does not straddle the middle row.
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 9.706
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch {0.114 0.114}

# The admission partition's supply pins run on M6, parallel to the M8 straps.
# Joined directly, a pin under a strap became one via array across the whole
# partition, whose M7 pads closed every vertical M7 track over it. Upright M7
# straps cross both instead. Their V6 cuts are 288 nm long, so they are
# spaced 340 nm along M6 and 80 nm across it to keep the 45 nm cut spacing.
# One pair straddles the partition's middle column, where sign-off's drop
# check feeds its current into its pins. Every 5.4 um, they closed enough
# of M7 over the partition to send cw2 round the notch's corner (265 tracks
# of overflow at global route), so they stay every 10.8 um.
define_pdn_grid -name admission -macro -cells aqm_admit -voltage_domains CORE \
  -halo [concat $plan_macro_halo $plan_macro_halo]
add_pdn_stripe -grid admission -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 3.29
add_pdn_connect -grid admission -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid admission -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# The core's M8 straps stop at the slices' grids, and pdngen lays a pair of
# its own in each 8 um channel between two slices: straps of exactly 1.0 um,
# 0.52 um apart. The technology LEF asks 1.0 um beside a strap of 1.0 um or
# more and 0.5 um beside a narrower one, and the router's check marked both
# channels (M8 spacing, run top_s7_grid). Each strap of such a pair loses
# 20 nm on its facing edge, which leaves its via arrays 0.18 um inside it and
# the signal layers untouched.
proc trim_close_straps {layer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set trim [expr {round(0.020 * $units)}]
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer && [$sbox getDX] > [$sbox getDY]} {
          lappend boxes [list $name $swire $sbox]
        }
      }
    }
  }
  set pairs {}
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a swire_a a
      lassign $second name_b swire_b b
      if {$name_a ne "VDD" || $name_b ne "VSS"} continue
      set run [expr {(min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])) / double($units)}]
      if {$run < 1.8} continue
      if {[$a yMax] <= [$b yMin]} {
        set gap [expr {([$b yMin] - [$a yMax]) / double($units)}]
        set lower $first
        set upper $second
      } elseif {[$b yMax] <= [$a yMin]} {
        set gap [expr {([$a yMin] - [$b yMax]) / double($units)}]
        set lower $second
        set upper $first
      } else {
        continue
      }
      set wide [expr {max([$a getDY], [$b getDY]) / double($units)}]
      if {$gap >= 1.0 || $wide < 0.99975} continue
      if {$wide > 1.2 || $gap + 0.040 < 0.5} {
        error "pdn_top: $layer straps [format %.3f $wide] um wide and [format %.3f $gap] um apart, which trimming does not mend"
      }
      lappend pairs [list $lower $upper]
    }
  }
  set seen {}
  foreach pair $pairs {
    lassign $pair lower upper
    foreach side [list $lower $upper] {
      if {[lindex $side 2] in $seen} {
        error "pdn_top: a $layer strap lies too close to straps on both sides"
      }
      lappend seen [lindex $side 2]
    }
    lassign $lower - swire box
    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $trim}] STRIPE
    odb::dbSBox_destroy $box
    lassign $upper - swire box
    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $trim}] [$box xMax] [$box yMax] STRIPE
    odb::dbSBox_destroy $box
  }
  puts "pdn_top: [llength $pairs] close pairs of $layer straps trimmed"
}
trim_close_straps M8

# The middle pairs: the nearest strap of each net lies within 1.6 um of each
# partition's middle row (slices, M8) or column (admission, M7).
proc check_middle_pair {inst layer} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set upright [expr {$layer eq "M7"}]
  set middle [expr {$upright ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
  foreach name {VDD VSS} {
    set best ""
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
        set inside [expr {$upright ? [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]
                                   : [$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin]}]
        if {!$inside} continue
        set centre [expr {$upright ? ([$sbox xMin] + [$sbox xMax]) / 2.0 : ([$sbox yMin] + [$sbox yMax]) / 2.0}]
        set gap [expr {abs($centre - $middle) / $units}]
        if {$best eq "" || $gap < $best} { set best $gap }
      }
    }
    if {$best eq "" || $best > 1.6} {
      error "pdn_top: no $name strap on $layer within 1.6 um of [$inst getName]'s middle (nearest: $best um)"
    }
    puts "pdn_top: [$inst getName] $name $layer strap [format %.3f $best] um from the middle"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    aqm_slice { check_middle_pair $inst M8 }
    aqm_admit { check_middle_pair $inst M7 }
  }
}
