# =============================================================================
#  cts_after_tree.tcl  --  partition clock pins fed ahead of the registers
# =============================================================================

source [file join $flow_dir aqm_top clock_report.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports

# -----------------------------------------------------------------------------
#  Register tree latency
# -----------------------------------------------------------------------------

set register_mean [top_clock_report $reports/6_cts_tree_clocks.rpt]

# -----------------------------------------------------------------------------
#  Feed points on the register tree
# -----------------------------------------------------------------------------

# Every net of the free-running tree below the root buffer can feed a
# partition, down to the leaves. Nets behind a clock gate are left out, and
# so is the port's own net, where five long chains made every register
# 43 ps later.
set root_net [[$block findBTerm clk] getNet]
set feeds {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set pin [get_pins [$inst getName]/Y]
    lassign [$inst getLocation] x y
    lappend feeds [list [$output getNet] [get_property $pin arrival_max_rise] $x $y]
    lappend pending [$output getNet]
  }
}

# -----------------------------------------------------------------------------
#  Partition feeds
# -----------------------------------------------------------------------------

# Each partition pin gets a chain of its own, one buffer every 60 um along
# the column beside the partitions, so that the slew stays under the tree's
# aim. The feed is the tree net whose arrival plus the chain comes closest
# to the register mean less the partition's own latency. A stage is taken
# as 22 ps at the slow corner, a BUFx8 with 60 um of M5.
set stage_length [expr {60 * $units_per_um}]
set stage_delay 22.0
set chain_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set last_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc feed_partition {iterm target} {
  global block feeds units_per_um stage_length stage_delay chain_master last_master
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin_box [$iterm getBBox]
  set inst_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set side [expr {$pin_x < ([$inst_box xMin] + [$inst_box xMax]) / 2 ? -1 : 1}]
  set end_x [expr {$pin_x + $side * round(2 * $units_per_um)}]

  set best ""
  foreach feed $feeds {
    lassign $feed net arrival x y
    set length [expr {abs($x - $end_x) + abs($y - $pin_y)}]
    set stages [expr {1 + int(ceil(double($length) / $stage_length))}]
    set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net $x $y $length $stages]
      set best_error $error
    }
  }
  lassign $best feed_net feed_x feed_y length stages

  # The first buffer stands at the feed's driver, so that the tree net
  # carries no long wire, and the rest go along the path, first across to
  # the column, then along it, the last beside the pin.
  set across [expr {abs($end_x - $feed_x)}]
  set input $feed_net
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set travel [expr {$stages == 1 ? 0 : $length * ($stage - 1) / ($stages - 1)}]
    if {$travel <= $across} {
      set x [expr {$feed_x + ($end_x > $feed_x ? $travel : -$travel)}]
      set y $feed_y
    } else {
      set x $end_x
      set y [expr {$feed_y + ($pin_y > $feed_y ? 1 : -1) * ($travel - $across)}]
    }
    set master [expr {$stage == $stages ? $last_master : $chain_master}]
    set buffer [odb::dbInst_create $block $master clkbuf_${name}_$stage]
    set net [odb::dbNet_create $block clknet_${name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $net
  }
  $iterm connect $input
  puts [format "aqm_top: %s fed from %s in %d stages, aim %.1f ps" $name [$feed_net getName] $stages $target]
  return $chain
}

# A chain that lands more than 10 ps off its aim is built once more, with
# the aim moved by the error, since the stage delay is only an estimate.
foreach pair $partition_clock_pins {
  lassign $pair iterm old_net
  set inst [$iterm getInst]
  set target [expr {$register_mean - [view_latency [[$inst getMaster] getName] max]}]
  set chain [feed_partition $iterm $target]
  estimate_parasitics -placement
  set error [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $target}]
  if {abs($error) > 10} {
    $iterm disconnect
    foreach buffer $chain {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    feed_partition $iterm [expr {$target - $error}]
  }
}
global_connect

# -----------------------------------------------------------------------------
#  Arrivals with the partitions hung
# -----------------------------------------------------------------------------

estimate_parasitics -placement
top_clock_report $reports/6_cts_top_clocks.rpt
