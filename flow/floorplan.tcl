# =============================================================================
#  floorplan.tcl  --  die, macros, taps, power grid and pins
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $level
read_constraints

# -----------------------------------------------------------------------------
#  Die, rows and tracks
# -----------------------------------------------------------------------------

initialize_floorplan -die_area $plan_die_area -core_area $plan_core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $plan_routing_layers -clock $plan_routing_layers

# -----------------------------------------------------------------------------
#  Macros
# -----------------------------------------------------------------------------

source $out/macros.tcl
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Soft blockages keep global placement out of the channels between facing
# pin edges.
set units_per_um [$block getDbUnitsPerMicron]
foreach channel $plan_channels {
  lassign [lmap value $channel {expr {round($value * $units_per_um)}}] x1 y1 x2 y2
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
}

# Units held in the strips next to their pins
foreach region $plan_regions {
  lassign $region name units x1 y1 x2 y2
  set fence [odb::dbRegion_create $block $name]
  odb::dbBox_create $fence {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units_per_um)}}]
  set group [odb::dbGroup_create $fence $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach unit $units {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "floorplan: $members cells of $units held in {$x1 $y1 $x2 $y2}"
}

# -----------------------------------------------------------------------------
#  Rows and taps
# -----------------------------------------------------------------------------

# Rows stop at the halo, and pieces too short for a tap are dropped.
lassign $plan_macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# -----------------------------------------------------------------------------
#  Power grid and pins
# -----------------------------------------------------------------------------

source $flow_dir/$plan_grid
source $out/pins.tcl

save_stage 1_floorplan
