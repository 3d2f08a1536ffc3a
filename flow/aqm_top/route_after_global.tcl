# =============================================================================
#  route_after_global.tcl  --  overflow, cell-bus layers and the route gate
# =============================================================================

set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
#  Overflow
# -----------------------------------------------------------------------------

# The router lists at most 20,000 congested gcell edges, so a larger count
# is a lower bound.
set overflow 0
set edges 0
set report $reports/7_route_congestion.rpt
if {[file exists $report]} {
  set stream [open $report]
  foreach {match amount} [regexp -all -inline {congestion:(\d+)} [read $stream]] {
    incr overflow $amount
    incr edges
  }
  close $stream
}

# -----------------------------------------------------------------------------
#  Timing on global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_total [total_negative_slack -max]

# -----------------------------------------------------------------------------
#  Cell buses by region and layer
# -----------------------------------------------------------------------------

# A bus is every net from a slice's cw_ pins through the buffers after them.
# Each net counts once in a region for each layer on which its guides enter
# it. The plan turns cw2 east on M6 over u_slice1 and cw3 over u_slice0.
set regions {}
foreach inst [$block getInsts] {
  if {[string match aqm_* [[$inst getMaster] getName]]} {
    lappend regions [list [$inst getName] [$inst getBBox]]
  }
}
set regions [lsort -index 0 $regions]
set layers {M5 M6 M7}
set stream [open $reports/7_route_buses.rpt w]
puts -nonewline $stream [format "%-6s %6s" Bus nets]
foreach region $regions {
  foreach layer $layers {
    puts -nonewline $stream [format " %14s" "[lindex $region 0]/$layer"]
  }
}
puts $stream ""
for {set bus 0} {$bus < 4} {incr bus} {
  set nets {}
  set pending {}
  foreach iterm [[$block findInst u_slice$bus] getITerms] {
    if {[string match cw_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set counts [dict create]
  foreach net $nets {
    set seen [dict create]
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      set box [$guide getBox]
      foreach region $regions {
        set area [lindex $region 1]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
            [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
          dict set seen [lindex $region 0]/$layer 1
        }
      }
    }
    foreach key [dict keys $seen] {
      dict incr counts $key
    }
  }
  puts -nonewline $stream [format "%-6s %6d" cw$bus [llength $nets]]
  foreach region $regions {
    foreach layer $layers {
      set key [lindex $region 0]/$layer
      puts -nonewline $stream [format " %14d" [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
    }
  }
  puts $stream ""
}
close $stream

# -----------------------------------------------------------------------------
#  Figures and gate
# -----------------------------------------------------------------------------

set figures [dict create stage 7_global_route overflow_tracks $overflow congested_edges $edges \
  setup_worst_ps [format %.1f $setup_worst] setup_tns_ps [format %.1f $setup_total] \
  hold_worst_ps [format %.1f $hold_worst]]
set stream [open $reports/7_global_figures.tcl w]
puts $stream $figures
close $stream
puts "aqm_top: $figures"
set stream [open $reports/7_route_buses.rpt]
puts [read $stream]
close $stream

# Detailed routing of the top takes most of the run and cannot clear
# overflow, so the stage stops here unless the global route is clean and
# setup is within the floor. A development run may lower the floor.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR_PS)] ? $::env(ROUTE_SETUP_FLOOR_PS) : -50}]
if {$overflow > 0} {
  error "aqm_top: $overflow tracks of overflow at global route, detailed routing not started"
}
if {$setup_worst < $setup_floor} {
  error "aqm_top: setup $setup_worst ps at global route, below the floor of $setup_floor ps"
}
