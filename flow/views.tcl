# =============================================================================
#  views.tcl  --  LEF, one corner's timing view and clock arrivals of a level
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set final $::env(FINAL_DIR)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# -----------------------------------------------------------------------------
#  Routed design at one corner
# -----------------------------------------------------------------------------

# Only this corner's libraries are loaded, a partition's own view of this
# corner among them. With several corners in one session, every view took the
# slow clock-to-output, which hides hold at the top. The constraints are read
# without input drivers, which would otherwise count into every arc, and after
# the parasitics, so that the port budgets count from the routed tree.
set ::view_model 1
set ::clock_tree_built 1
read_db $out/8_final.odb
read_spef $final/final.spef

# The top's constraints set their drivers without asking for ::view_model,
# so the command is held off while they are read.
rename set_driving_cell set_driving_cell_held
set ::drivers_skipped 0
proc set_driving_cell {args} {
  incr ::drivers_skipped
}
read_constraints func
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
set_propagated_clock [all_clocks]

# The view is written as sign-off reads the partition. Written as the layout
# stages read it, the slice's clock pin took a minimum period of 983.5 ps
# from its own paths, which its sign-off met at 941 ps.
source $::env(SIGNOFF_READING)
read_timing_as_signoff

puts "views: $corner mean clock arrival [format %.1f [mean_clock_arrival clk]] ps,\
  $::drivers_skipped driver commands skipped"

# -----------------------------------------------------------------------------
#  Views
# -----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $views/$level.$corner.lib

# The abstract does not depend on the corner, so the slow session writes it.
# The router blocks the die's bounding box on each layer that it counts in
# use, at the top the pad layer too. The blockages are cut back to the die,
# so that the top's notch stays free, and to the supply pin layer, above
# which no level draws.
proc die_rectangles {points} {
  if {[llength $points] == 4} {
    return [list $points]
  }
  set count [expr {[llength $points] / 2}]
  set heights [lsort -real -unique [lmap {x y} $points {set y}]]
  set rectangles {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
      set next [expr {2 * (($i + 1) % $count)}]
      lassign [lrange $points $next [expr {$next + 1}]] x2 y2
      if {$x1 == $x2 && ($y1 < $middle) != ($y2 < $middle)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend rectangles [list $left $low $right $high]
    }
  }
  return $rectangles
}

proc lef_number {value} {
  string trimright [string trimright [format %.3f $value] 0] .
}

proc cut_blockages {path} {
  global plan_die_area plan_supply_pin_layer
  set tech [ord::get_db_tech]
  set highest [[$tech findLayer $plan_supply_pin_layer] getRoutingLevel]
  set rectangles [lmap rectangle [die_rectangles $plan_die_area] {
    format "     RECT  %s ;" [join [lmap value $rectangle {lef_number $value}] " "]
  }]
  set xs [lmap {x y} $plan_die_area {set x}]
  set ys [lmap {x y} $plan_die_area {set y}]
  set bounds "RECT  [join [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {lef_number $value}] { }] ;"
  set stream [open $path]
  set lines [split [read -nonewline $stream] \n]
  close $stream
  set kept {}
  set inside 0
  set skip 0
  set dropped {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set inside 1
    } elseif {$inside && [string trim $line] eq "END"} {
      set inside 0
    } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set layer [$tech findLayer $name]
      set skip [expr {$layer ne "NULL" && [$layer getRoutingLevel] > $highest}]
      if {$skip} {
        lappend dropped $name
        continue
      }
    } elseif {$inside && [string match *RECT* $line]} {
      if {$skip} {
        continue
      }
      if {[string trim $line] eq $bounds} {
        lappend kept {*}$rectangles
        continue
      }
    }
    lappend kept $line
  }
  set stream [open $path w]
  puts $stream [join $kept \n]
  close $stream
  puts "views: blockages cut to [llength $rectangles] die rectangles, dropped on [join $dropped {, }]"
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  cut_blockages $views/$level.lef
}

# -----------------------------------------------------------------------------
#  Clock arrivals
# -----------------------------------------------------------------------------

# Each register's arrival is the midpoint of its early and late rising
# arrival. Clock gates and the register files are left out. Port registers are those whose data comes from an input or whose
# output reaches an output, through logic only. A hardened block counts with
# its pin's arrival plus the midpoint of its own view's clock tree paths, read
# at the pin's slew.
if {[llength [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]} {
  source [file join $flow_dir aqm_top clock_report.tcl]
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
  if {![llength $values]} {
    return [format "%8d %8s %8s %8s" 0 - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%8d %8.1f %8.1f %8.1f" [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Scan and reset pins are left out, because scan_en and the resets reach
# every register.
proc functional {ports} {
  lsearch -all -inline -not -regexp [lmap port $ports {get_full_name $port}] {^(scan_|(apb_)?rst_n$)}
}

set port_cells {}
foreach cell [concat \
    [get_fanout -from [get_ports [functional [all_inputs -no_clocks]]] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports [functional [all_outputs]]] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

set report [open $views/$level.$corner.clocks.rpt w]
puts $report "Clock arrivals of $level at $corner, propagated over the extracted parasitics (ps)"
puts $report ""
puts $report [format "%-10s %-10s %-16s %8s %8s %8s %8s" Clock Pin Sinks count mean min max]
set blocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set registers {}
  set ports {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fake* $master] || [string match ICG* $master]} {
      continue
    }
    set time [arrival $pin]
    if {[string match aqm_* $master]} {
      set slew [get_property $pin slew_max_rise]
      set inside [expr {([view_latency $master min slow $slew] + [view_latency $master max slow $slew]) / 2}]
      lappend blocks [list $name [get_full_name $pin] $time $inside]
      set time [expr {$time + $inside}]
    } else {
      lappend registers $time
    }
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend ports $time
    }
  }
  puts $report [format "%-10s %-10s %-16s %s" $name $source registers [spread $registers]]
  puts $report [format "%-10s %-10s %-16s %s" $name $source "port registers" [spread $ports]]
}
if {[llength $blocks]} {
  puts $report ""
  puts $report [format "%-10s %-28s %8s %8s %8s" Clock "Block clock pin" pin inside total]
  foreach entry [lsort -index 1 $blocks] {
    lassign $entry name pin time inside
    puts $report [format "%-10s %-28s %8.1f %8.1f %8.1f" $name $pin $time $inside [expr {$time + $inside}]]
  }
}
close $report
puts "views: clock arrivals written to $views/$level.$corner.clocks.rpt"
