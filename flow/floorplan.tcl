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

# Blockages keep every cell out of places that the plan leaves to wires. The
# placer and the legaliser keep cells out of soft blockages as well, and the
# taps and end caps of the rows may stay under them.
if {[info exists plan_blockages]} {
  foreach box $plan_blockages {
    lassign [lmap value $box {expr {round($value * $units_per_um)}}] x1 y1 x2 y2
    [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
  }
}

# Units held in the strips next to their pins. A cell that an earlier
# region already holds stays in it, so a unit's own part can have a box of
# its own.
foreach region $plan_regions {
  lassign $region name units x1 y1 x2 y2
  set fence [odb::dbRegion_create $block $name]
  odb::dbBox_create $fence {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units_per_um)}}]
  set group [odb::dbGroup_create $fence $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach unit $units {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
  }
  puts "floorplan: $members cells of $units held in {$x1 $y1 $x2 $y2}"
}

# A cell outside every unit whose signals reach only one unit's cells and the
# top's ports, such as the inverter between a stage's flop and its pin, joins
# that unit. Left out, it was kept out of the fence and placed far from both.
foreach pass {1 2} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set groups {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set group [$neighbour getGroup]
        if {$group eq "NULL"} {
          set outside 1
        } elseif {[lsearch $groups [$group getName]] < 0} {
          lappend groups [$group getName]
        }
      }
    }
    if {!$outside && [llength $groups] == 1} {
      [$block findGroup [lindex $groups 0]] addInst $inst
    }
  }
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
