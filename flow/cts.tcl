# =============================================================================
#  cts.tcl  --  clock tree, timing and hold repair at both corners
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage 5_place

# The tree is estimated on M5, where the clock is routed, rather than with
# the kit's average clock wire.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
#  Port buffers
# -----------------------------------------------------------------------------

buffer_bare_ports cts
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
#  Register file clocks off the tree
# -----------------------------------------------------------------------------

# The tree builder would give the register files a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off the net
# here and hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] register file clock pins taken off the tree"

level_step cts_before_tree

# -----------------------------------------------------------------------------
#  Tree
# -----------------------------------------------------------------------------

# Skew is bounded at 30 ps, the sign-off window for port registers, and the
# slew at the slow corner at the 60 ps that sign-off allows at typical.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 30 -max_slew 60

# -----------------------------------------------------------------------------
#  Register file clocks onto the leaves
# -----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net at the head of a chain of buffers, so that a leaf behind a clock
# gate is never taken for a free-running one.
proc tree_head {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set leaf [$driver getInst]
  if {[string match BUF* [[$leaf getMaster] getName]]} {
    dict set leaves [$net getName] [list $leaf [tree_head $net] {*}[pin_centre $driver]]
  }
}

# Each register file gets a buffer of its own beside its clock pins, fed from
# three levels above the nearest leaf. On a leaf, its two 25 fF pins slowed that
# leaf's flops by 80 ps. The earlier clock gives its inputs part of their
# 50 ps hold time, which otherwise took about three buffers a pin; fed from
# two levels above, the slice's write data still missed hold by 20 ps on
# average over 392 pins before repair.
set units_per_um [$block getDbUnitsPerMicron]
set macros [dict create]
foreach pair $macro_clock_pins {
  lassign $pair iterm old_net
  dict lappend macros [[$iterm getInst] getName] $pair
}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set count 0
dict for {name pairs} $macros {
  lassign [lindex $pairs 0] iterm old_net
  set head [tree_head $old_net]
  lassign [pin_centre $iterm] x y
  set best ""
  foreach {leaf_name leaf} $leaves {
    lassign $leaf inst leaf_head leaf_x leaf_y
    if {$leaf_head ne $head} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$old_net getName] for $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$count]
  set net [odb::dbNet_create $block clknet_regfile_$count]
  $net setSigType CLOCK
  set feed [[$best findITerm A] getNet]
  for {set up 0} {$up < 2} {incr up} {
    set above [net_driver $feed]
    if {$above ne "" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
      set feed [[[$above getInst] findITerm A] getNet]
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pair $pairs {
    [lindex $pair 0] connect $net
  }
  set macro_box [[$iterm getInst] getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * round(2 * $units_per_um)}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName] under [$best getName]"
  incr count
}
global_connect
level_step cts_after_tree

# -----------------------------------------------------------------------------
#  Repair behind the tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The hold margin covers the few picoseconds that flat timing at the top reads
# worse than the partition alone. Every packet input and register file input
# needs hold buffers, more than the default cap of a fifth of the cells.
set hold_margin 5

repair_design
repair_timing -setup -setup_margin $plan_setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
buffer_bare_ports cts_repair none
level_step cts_after_repair

detailed_placement
check_placement -verbose

set reports $out/reports
file mkdir $reports
report_clock_skew > $reports/6_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/6_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/6_cts_hold.rpt

save_stage 6_cts
