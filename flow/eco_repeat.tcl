# =============================================================================
#  eco_repeat.tcl  --  repeaters for the last slew misses on the routed top
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Two rounds: the second takes the pins that the first one's new routes
# still lead over the limit. On the routed top of run top_s6_turn one round
# took 28 pins over the limit to one, whose second half was led round again
# (217 um of wire for 165 um of span, 326.5 ps).
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "7_route" : "7_eco_1"}]
set output [expr {$round == 1 ? "7_eco_1" : "7_eco"}]
load_clocked_stage $input func

set repeat_file $out/7_eco_repeaters_$round.txt
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The cell buses' long spans keep within the slew limit where they run
# straight: at the inputs of cw3's second repeaters the extracted slew of the
# routed top of run top_s6_turn had a median of 168 ps and a 90th
# percentile of 232 ps. The few dozen bits that the router led round through
# the column beside u_admit, 280 to 355 um of wire against 238 um, reached
# up to 449 ps against the limit of 320 ps, and a bit that keeps its place
# on global routes may still be led round by the detailed routes. Each pin
# over the limit on the extracted layout gets one repeater of its own, in
# the nearest rows to the middle of its span, and only the two nets of each
# such pin are routed again.
set repeater_master BUFx16f_ASAP7_75t_L

# -----------------------------------------------------------------------------
#  Find: extracted slew
# -----------------------------------------------------------------------------

# Rows take no repeater inside a hardened block, a macro's halo or a
# placement blockage.
proc closed_boxes {} {
  global block units plan_macro_halo
  set halo [lindex $plan_macro_halo 0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($units) - $halo}] [expr {[$box yMin] / double($units) - $halo}] \
                          [expr {[$box xMax] / double($units) + $halo}] [expr {[$box yMax] / double($units) + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  }
  return $boxes
}

proc open_point {x y boxes core} {
  lassign $core cx1 cy1 cx2 cy2
  if {$x < $cx1 + 1.0 || $x > $cx2 - 1.0 || $y < $cy1 + 0.5 || $y > $cy2 - 0.5} {
    return 0
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - 1.0 && $x < $x2 + 1.0 && $y > $y1 - 0.5 && $y < $y2 + 0.5} {
      return 0
    }
  }
  return 1
}

# The nearest open point to the middle of the span, searched along a line
# through one end of the span, in the span's own direction first and then
# sideways.
proc line_point {x0 y0 xm ym vertical boxes core} {
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set offset [expr {$sign * $step * 0.54}]
      foreach side {0 2 -2 4 -4 8 -8} {
        if {$vertical} {
          set x [expr {$x0 + $side}]
          set y [expr {$ym + $offset}]
        } else {
          set x [expr {$xm + $offset}]
          set y [expr {$y0 + $side}]
        }
        if {[open_point $x $y $boxes $core]} {
          return [list $x $y]
        }
      }
    }
  }
  return {}
}

# Lines through the load and through the driver, both ways, and the point
# that leaves the shorter longest half. A span from the west arm to the
# south strip found its only open point on the load's column beside the
# load, under the banks, so that two rounds of repeaters there kept the
# whole span ahead of them (slew_repeater60159, 361 ps on the layout of
# 2a7ad67).
proc repeater_point {xd yd xl yl boxes core} {
  set xm [expr {($xd + $xl) / 2.0}]
  set ym [expr {($yd + $yl) / 2.0}]
  set best {}
  set best_half 0.0
  foreach {x0 y0} [list $xl $yl $xd $yd] {
    foreach vertical {1 0} {
      set point [line_point $x0 $y0 $xm $ym $vertical $boxes $core]
      if {$point eq ""} {
        continue
      }
      lassign $point x y
      set half [expr {max(abs($x - $xd) + abs($y - $yd), abs($x - $xl) + abs($y - $yl))}]
      if {$best eq "" || $half < $best_half - 1e-6} {
        set best $point
        set best_half $half
      }
    }
  }
  return $best
}

if {$::env(ECO_STEP) eq "find"} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${output}_find.spef
  read_spef $out/${output}_find.spef
  # Sign-off extracts the layout again, so the step keeps 5% of the limit
  # in hand: the constraints' limit joins the library's, and the lower one
  # holds.
  set_max_transition [expr {0.95 * 320.0}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($units)}] [expr {[$core_box yMin] / double($units)}] \
                 [expr {[$core_box xMax] / double($units)}] [expr {[$core_box yMax] / double($units)}]]
  set boxes [closed_boxes]
  set entries {}
  set seen [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      puts "eco_repeat: $name is no input pin, left as it is"
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "eco_repeat: $name has no driving cell pin, left as it is"
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - xd yd
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - xl yl
    set xd [expr {$xd / double($units)}]
    set yd [expr {$yd / double($units)}]
    set xl [expr {$xl / double($units)}]
    set yl [expr {$yl / double($units)}]
    set point [repeater_point $xd $yd $xl $yl $boxes $core]
    if {$point eq ""} {
      puts "eco_repeat: no open row for $name"
      continue
    }
    lappend entries [list $name [get_full_name $net] {*}$point $slew]
  }
  set stream [open $repeat_file w]
  foreach entry $entries {
    puts $stream $entry
  }
  close $stream
  puts "eco_repeat: round $round, [llength $entries] pins over 95% of the slew limit get a repeater"
  exit
}

# -----------------------------------------------------------------------------
#  Apply: repeaters, placement and routes of the touched nets
# -----------------------------------------------------------------------------

set stream [open $repeat_file]
set entries [lmap line [split [read -nonewline $stream] \n] {if {$line eq ""} continue; set line}]
close $stream
if {![llength $entries]} {
  puts "eco_repeat: round $round has no pin to repeat"
  save_stage $output
  exit
}

global_route -start_incremental
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
set touched {}
set count 0
foreach entry $entries {
  lassign $entry pin_name net_name x y
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$load getNet]
  $net setDoNotTouch 0
  catch {unset_dont_touch [get_nets [string map {[ \\[ ] \\]} [$net getName]]]}
  insert_buffer -buffer_cell $repeater_master -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name slew_repeater -net_name slew_span
  lappend touched [$net getName] [[$load getNet] getName]
  incr count
}

# Only the new repeaters move in legalisation.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_repeat: round $round, $count repeaters placed, [llength $touched] nets to route again"

set reports $out/reports
file mkdir $reports
set drc_report $reports/${output}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}
for {set call 2} {$call <= 3 && [route_violations $drc_report] > 0} {incr call} {
  puts "eco_repeat: [route_violations $drc_report] violations left, call $call"
  detailed_route -output_drc $drc_report -verbose 1
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage $output
