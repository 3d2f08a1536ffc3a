# =============================================================================
#  cts_before_tree.tcl  --  top clock sinks, cell-bus repeaters, scan enable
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
#  Cell-bus repeaters
# -----------------------------------------------------------------------------

# Placement repair cuts every bit of cw2 and cw3 five to eight times against
# crosstalk, and its buffers on the notch side of the L were legalised into
# the column beside the partitions, where each bit dropped to M1 and back.
# The chains are rebuilt here along the planned spans, one repeater in each
# planned channel. Their nets are kept from repair, which may still size the
# repeaters.
proc block_box {name} {
  global block units_per_um
  set box [[$block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units_per_um)}}
}

proc channel_span {below above} {
  list [lindex [block_box $below] 3] [lindex [block_box $above] 1]
}

proc bus_tree {net} {
  set buffers {}
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend loads $iterm
      }
    }
  }
  list $buffers $loads
}

set units_per_um [$block getDbUnitsPerMicron]

# Channels in which each bus is repeated, north to south. Each bus is
# repeated first in the channel at its slice's pins, because the slice's own
# drivers are weak. cw3 then crosses u_slice2, u_admit and u_slice1 in one
# span of about 237 um, so the two channels beside u_admit each hold the
# repeaters of cw2 alone: the one under it had 97% of its M6 tracks in use
# with both buses there. The last repeater of each bus drives the whole way
# to its cell-write stage, about 200 um for cw3 and 270 um for cw2, turning
# east on M6 over u_slice0 and u_slice1. The repeaters that stood in the
# column at the turn filled a third of its rows, and their via stacks its
# vertical layers. The buses had 276 and 285 ps to spare on global routes,
# and the long spans take BUFx16f.
set bus_channels [dict create \
  3 [list [channel_span u_slice2 u_slice3] [channel_span u_slice0 u_slice1]] \
  2 [list [channel_span u_admit u_slice2] [channel_span u_slice1 u_admit]]]
set bus_repeaters [dict create \
  3 {BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  2 {BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]

# The repeaters stand in two lines at a third and two thirds of the
# channel's height, spread evenly across the slice's width in the order of
# the bits' pins. At the pins' own places the two buses crossed u_admit on M7
# at up to 12 wires a micron at the east end, where the slice's control bits
# lie. In one line the repeaters' via stacks and the other bus passing
# through filled the vertical layers of the routing cells along it, and
# about 120 bits went round through the column beside u_admit. In four bands
# across the channel's height the outer ones met the partitions' edges.
set removed 0
set repeaters 0
set bus_roots {}
foreach bus {2 3} {
  set bits {}
  foreach iterm [[$block findInst u_slice$bus] getITerms] {
    if {[string match cw_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend bits [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set bits [lsort -integer -index 1 $bits]
  lassign [block_box u_slice$bus] spread_low - spread_high
  set spread_low [expr {$spread_low + 2.0}]
  set spread_high [expr {$spread_high - 2.0}]
  set index 0
  foreach bit $bits {
    lassign $bit iterm pin_x
    set root [$iterm getNet]
    $root setDoNotTouch 0
    lappend bus_roots [$root getName]
    lassign [bus_tree $root] buffers loads
    foreach load $loads {
      $load disconnect
    }
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }

    set places {}
    set spread_x [expr {$spread_low + ($index + 0.5) * ($spread_high - $spread_low) / [llength $bits]}]
    foreach channel [dict get $bus_channels $bus] {
      lassign $channel low high
      set band [expr {$index % 2 + 1}]
      lappend places [list $spread_x [expr {$low + $band * ($high - $low) / 3.0}]]
    }

    set net $root
    set stage 0
    foreach place $places {
      lassign $place x y
      set master [[ord::get_db] findMaster [lindex [dict get $bus_repeaters $bus] $stage]]
      set buffer [odb::dbInst_create $block $master cw${bus}_repeater_${stage}_$index]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block cw${bus}_span_${stage}_$index]
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($x * $units_per_um)}] [expr {round($y * $units_per_um)}]
      $buffer setPlacementStatus PLACED
      incr stage
      incr repeaters
    }
    foreach load $loads {
      $load connect $net
    }
    incr index
  }
}
global_connect
detailed_placement
foreach net [$block getNets] {
  if {[string match cw?_span_* [$net getName]]} {
    lappend bus_roots [$net getName]
  }
}
foreach name $bus_roots {
  set_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
}
puts "aqm_top: cw2 and cw3 rebuilt with $repeaters repeaters, $removed buffers removed"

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
