# =============================================================================
#  cts_before_tree.tcl  --  top clock sinks and scan enable tree
# =============================================================================

# -----------------------------------------------------------------------------
#  Bank and partition clocks off the tree
# -----------------------------------------------------------------------------

# The tree builder would put the banks and the partitions on one macro tree
# of their own. The banks join the register files, which the tree stage hangs
# on the register tree once it stands. The partitions carry a tree inside,
# so their pins are fed after the tree, ahead of the registers by the
# latency that their views give.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[string match fakeram7_* [$master getName]]} {
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
  } else {
    lappend partition_clock_pins [list $iterm [$iterm getNet]]
  }
  $iterm disconnect
}
puts "aqm_top: [llength $partition_clock_pins] partition clock pins taken off the tree"

# -----------------------------------------------------------------------------
#  Scan enable tree
# -----------------------------------------------------------------------------

# Placement times the scan enable at the functional period and strings it
# through chains of up to 18 buffers. Sign-off holds it constant in both
# modes, so only slew, load and fanout matter. The chains are replaced by a
# tree of clusters, each buffer driving at most plan_max_fanout pins.
set scan_net [$block findNet scan_en]
set old_buffers {}
set scan_loads {}
set pending [list $scan_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $iterm
    }
  }
}
foreach iterm $scan_loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halve a set of points along its longer side until each part fits a buffer.
proc cluster_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [cluster_points [lrange $sorted $half end] $limit]
}

# Leaf buffers take up to plan_max_fanout pins. The upper levels take six
# inputs each, because one buffer driving buffers across the whole L gave
# 800 ps at the enable pins.
set points [lmap iterm $scan_loads {pin_point $iterm}]
set depth 0
set scan_buffers 0
while {[llength $points] > 1} {
  set master [[ord::get_db] findMaster [expr {$depth == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  set next {}
  foreach group [cluster_points $points [expr {$depth == 0 ? $plan_max_fanout : 6}]] {
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$scan_buffers]
    set net [odb::dbNet_create $block scan_enable_net_$scan_buffers]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach point $group {
      [lindex $point 0] connect $net
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [pin_point [$buffer findITerm A]]
    incr scan_buffers
  }
  set points $next
  incr depth
}

# The root buffer stands at the pin, so the port drives only its input.
set root [[lindex $points 0 0] getInst]
set port_box [[$block findBTerm scan_en] getBBox]
$root setLocation [$port_box xMin] [$port_box yMin]
[lindex $points 0 0] connect $scan_net
puts "aqm_top: scan enable to [llength $scan_loads] pins through $scan_buffers buffers in $depth levels,\
  [llength $old_buffers] buffers removed"
