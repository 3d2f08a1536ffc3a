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
#  Hold buffers that the global routes do not need
# -----------------------------------------------------------------------------

# The tree stage repairs hold on placement wires, and some of its buffers sit
# on paths that miss setup on the global routes while their hold has room to
# spare: three of 120 ps at SS on the worst path, whose hold read +69 ps at
# FF with them. On each path that misses setup, one such buffer at a time is
# taken out where the path through it keeps a hold margin beyond its own
# delay at the fast corner, and the routes are mended once at the end.
# The paths are found afresh after each removal, since a removed buffer's
# pins are gone from the paths found before it (STA-0104).
set hold_keep 10.0
set trimmed 0
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
for {set pass 1} {$pass <= 60} {incr pass} {
  set removed_this_pass 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0 -scenes slow] {
    if {$removed_this_pass} {
      break
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![regexp {^hold\d+$} $name] || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
        continue
      }
      set hold [lindex [find_timing_paths -path_delay min -through $pin -scenes fast] 0]
      if {$hold eq ""} {
        continue
      }
      set input_arrival ""
      set output_arrival ""
      foreach hold_point [get_property $hold points] {
        set hold_pin [get_property $hold_point pin]
        if {[get_cells -of_objects $hold_pin] eq $cell} {
          if {[get_property $hold_pin direction] eq "input"} {
            set input_arrival [get_property $hold_point arrival]
          } else {
            set output_arrival [get_property $hold_point arrival]
          }
        }
      }
      if {$input_arrival eq "" || $output_arrival eq ""} {
        continue
      }
      if {[get_property $hold slack] - ($output_arrival - $input_arrival) >= $hold_keep} {
        remove_buffers $name
        estimate_parasitics -global_routing
        incr trimmed
        incr removed_this_pass
        break
      }
    }
  }
  if {$removed_this_pass == 0} {
    break
  }
}
unset_case_analysis [get_ports scan_en]
if {$trimmed} {
  global_route -start_incremental
  global_route -end_incremental
}
puts "aqm_top: $trimmed hold buffers taken off paths that miss setup on global routes"

# -----------------------------------------------------------------------------
#  Timing on global routes
# -----------------------------------------------------------------------------

# The layout stages leave scan_en free, which makes its paths to the clock
# gates the worst of the top, while sign-off holds it constant. The gate
# judges the design with scan_en at 0, as the functional mode has it.
estimate_parasitics -global_routing
set setup_layout [worst_slack -max]
set_case_analysis 0 [get_ports scan_en]
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/7_global_setup.rpt

# The gate reads setup as sign-off reads it, without the aim of the repair
# steps, which the tool layer's procedures switch off and on.
source [file join [file dirname $::env(CONSTRAINTS_HOOK)] $level signoff_reading.tcl]
read_timing_as_signoff
set setup_signoff [worst_slack -max]
set setup_signoff_total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/7_global_setup_signoff.rpt
read_timing_with_aim
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
#  Cell buses by region and layer
# -----------------------------------------------------------------------------

# A bus bit is the net from a slice's cw_ pin and every net behind the
# buffers after it. A bit counts once in a region for each layer on which
# its guides enter it. The plan turns cw2 east on M6 over u_slice1 and cw3
# over u_slice0.
set regions {}
foreach inst [$block getInsts] {
  if {[string match aqm_* [[$inst getMaster] getName]]} {
    lappend regions [list [$inst getName] [$inst getBBox]]
  }
}
set regions [lsort -index 0 $regions]
set layers {M5 M6 M7}
set stream [open $reports/7_route_buses.rpt w]
puts -nonewline $stream [format "%-6s %5s" Bus bits]
foreach region $regions {
  foreach layer $layers {
    puts -nonewline $stream [format " %12s" "[string range [lindex $region 0] 2 end]/$layer"]
  }
}
puts $stream ""
for {set bus 0} {$bus < 4} {incr bus} {
  set counts [dict create]
  set bits 0
  foreach iterm [[$block findInst u_slice$bus] getITerms] {
    if {![string match cw_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr bits
    set seen [dict create]
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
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
    }
    foreach key [dict keys $seen] {
      dict incr counts $key
    }
  }
  puts -nonewline $stream [format "%-6s %5d" cw$bus $bits]
  foreach region $regions {
    foreach layer $layers {
      set key [lindex $region 0]/$layer
      puts -nonewline $stream [format " %12d" [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
    }
  }
  puts $stream ""
}
close $stream

# -----------------------------------------------------------------------------
#  Load by region and layer
# -----------------------------------------------------------------------------

# The router's report names no layer. The guides give each layer's demand
# as wire length along its direction, one track a guide, over the tracks
# that the region holds.
proc box_of {name} {
  global block units_per_um
  set box [[$block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units_per_um)}}
}
lassign [box_of u_slice0] west south_partitions east
lassign [box_of u_slice3] - - - north_partitions
lassign [box_of u_bank0.u_ram.u_macro] banks_west banks_south
lassign [box_of u_bank3.u_ram.u_macro] - - banks_east banks_north
set die [$block getDieArea]
set die_east [expr {[$die xMax] / double($units_per_um)}]
set notch_x [expr {$die_east / 2.0}]
set notch_y [expr {[$die yMax] / double($units_per_um) / 2.0}]
set load_regions [list \
  [list "west edge" 0 $south_partitions $west $north_partitions] \
  [list "column south" $east $south_partitions $banks_west $banks_north] \
  [list "column north" $east $banks_north $notch_x $north_partitions] \
  [list "banks" $banks_west $banks_south $banks_east $banks_north] \
  [list "elbow" $banks_west $banks_north $die_east $notch_y] \
  [list "south strip" 0 0 $die_east $south_partitions]]
foreach name {u_slice0 u_slice1 u_admit u_slice2 u_slice3} {
  lappend load_regions [list "over $name" {*}[box_of $name]]
}
set order {u_slice0 u_slice1 u_admit u_slice2 u_slice3}
foreach lower [lrange $order 0 end-1] upper [lrange $order 1 end] {
  lassign [box_of $lower] x1 - x2 y1
  lassign [box_of $upper] - y2
  lappend load_regions [list "channel [string range $lower 2 end]/[string range $upper 2 end]" $x1 $y1 $x2 $y2]
}
set load_layers {M2 M3 M4 M5 M6 M7}
set demand [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $load_layers} {
      continue
    }
    set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
    set box [$guide getBox]
    set gx1 [expr {[$box xMin] / double($units_per_um)}]
    set gy1 [expr {[$box yMin] / double($units_per_um)}]
    set gx2 [expr {[$box xMax] / double($units_per_um)}]
    set gy2 [expr {[$box yMax] / double($units_per_um)}]
    foreach region $load_regions {
      lassign $region name x1 y1 x2 y2
      set dx [expr {min($gx2, $x2) - max($gx1, $x1)}]
      set dy [expr {min($gy2, $y2) - max($gy1, $y1)}]
      if {$dx > 0 && $dy > 0} {
        set key $name,$layer
        set previous [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0.0}]
        dict set demand $key [expr {$previous + ($horizontal ? $dx : $dy)}]
      }
    }
  }
}
set stream [open $reports/7_route_layers.rpt w]
puts -nonewline $stream [format "%-22s" Region]
foreach layer $load_layers {
  puts -nonewline $stream [format " %6s" $layer]
}
puts $stream ""
foreach region $load_regions {
  lassign $region name x1 y1 x2 y2
  puts -nonewline $stream [format "%-22s" $name]
  foreach layer $load_layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {[$tech_layer getPitch] / double($units_per_um)}]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
      set capacity [expr {($y2 - $y1) / $pitch * ($x2 - $x1)}]
    } else {
      set capacity [expr {($x2 - $x1) / $pitch * ($y2 - $y1)}]
    }
    set used [expr {[dict exists $demand $name,$layer] ? [dict get $demand $name,$layer] : 0.0}]
    puts -nonewline $stream [format " %5.0f%%" [expr {100.0 * $used / max($capacity, 1e-9)}]]
  }
  puts $stream ""
}
close $stream

# -----------------------------------------------------------------------------
#  Figures and gate
# -----------------------------------------------------------------------------

set figures [dict create stage 7_global_route overflow_tracks $overflow congested_edges $edges \
  setup_worst_ps [format %.1f $setup_worst] setup_tns_ps [format %.1f $setup_total] \
  setup_signoff_reading_ps [format %.1f $setup_signoff] setup_signoff_reading_tns_ps [format %.1f $setup_signoff_total] \
  hold_worst_ps [format %.1f $hold_worst] setup_with_scan_enable_ps [format %.1f $setup_layout]]
set stream [open $reports/7_global_figures.tcl w]
puts $stream $figures
close $stream
puts "aqm_top: $figures"
foreach report {7_route_buses.rpt 7_route_layers.rpt} {
  set stream [open $reports/$report]
  puts [read $stream]
  close $stream
}

# The global route is kept for diagnosis, also when the gate stops here.
write_db $out/7_global_route.odb

# Detailed routing of the top takes most of the run and cannot clear
# overflow, so the stage stops here unless the global route is nearly clean
# and setup is within the floor. A development run may lower the floor.
# ROUTE_GATE=open lets a first full pass go on past a failed gate, with the
# router's iterations (ROUTE_END_ITER, 8 unless given) and wall time
# (ROUTE_TIME_LIMIT_S) bounded, so that the stage still ends.
# ROUTE_DETAILED_OPTIONS adds options of the router's own for such a pass.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR_PS)] ? $::env(ROUTE_SETUP_FLOOR_PS) : -50}]
set gate_open [expr {[info exists ::env(ROUTE_GATE)] && $::env(ROUTE_GATE) eq "open"}]
# Overflow on the row of routing cells at the notch's line may go on to
# detailed routing, which clears it there. With 20 tracks on six edges the
# router left violations only at pins or straps on the die's edges (run
# top_routed_floorplan), and with 98 tracks on 60 edges it left none after
# 12 iterations (run budget_v1_top). A placement with more overflow stops
# here.
set overflow_limit 100
set failures {}
if {$overflow > $overflow_limit} {
  lappend failures "$overflow tracks of overflow at global route, above $overflow_limit"
}
if {$setup_signoff < $setup_floor} {
  lappend failures "setup $setup_signoff ps at global route as sign-off reads it, below the floor of $setup_floor ps"
}
if {[llength $failures] && !$gate_open} {
  error "aqm_top: [join $failures {, }], detailed routing not started"
}
if {[llength $failures]} {
  set iterations [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 8}]
  set ::detailed_route_args [list -droute_end_iter $iterations]
  if {[info exists ::env(ROUTE_TIME_LIMIT_S)]} {
    lappend ::detailed_route_args -droute_time_limit $::env(ROUTE_TIME_LIMIT_S)
  }
  if {[info exists ::env(ROUTE_DETAILED_OPTIONS)]} {
    lappend ::detailed_route_args {*}$::env(ROUTE_DETAILED_OPTIONS)
  }
  puts "aqm_top: gate open for this run ([join $failures {, }]), detailed routing with $::detailed_route_args"

  # The stage's hold repair stops the run with an error once it reaches its
  # buffer cap, which the first full pass did after 2,747 buffers on 155
  # endpoints. With the gate open it only warns there.
  rename ::repair_timing ::repair_timing_capped
  proc ::repair_timing {args} {
    if {"-hold" in $args && "-warn_on_max_buffer_count" ni $args} {
      lappend args -warn_on_max_buffer_count
    }
    uplevel 1 [list ::repair_timing_capped {*}$args]
  }
}

# -----------------------------------------------------------------------------
#  Hold margin at the slices
# -----------------------------------------------------------------------------

# Repair on global routes meets hold with no margin, and the slices' packet
# inputs then lost over 10 ps to the detailed routes and sign-off's
# extraction: those of u_slice3, whose clock pin is the slices' latest,
# missed by up to 10.4 ps at FF. The repair below keeps 12 ps more hold at
# the slices' clock pins, and warns rather than stops at its buffer cap,
# because the margin adds buffers at up to 2,356 pins. Every later stage
# reads the constraints afresh without the margin.
set_clock_uncertainty -hold [expr {8 + 12}] [get_pins u_slice*/clk]
if {[info commands ::repair_timing_capped] eq ""} {
  rename ::repair_timing ::repair_timing_capped
  proc ::repair_timing {args} {
    if {"-hold" in $args && "-warn_on_max_buffer_count" ni $args} {
      lappend args -warn_on_max_buffer_count
    }
    uplevel 1 [list ::repair_timing_capped {*}$args]
  }
}
