# =============================================================================
#  clock_report.tcl  --  clock arrivals at the top's registers and macros
# =============================================================================

# -----------------------------------------------------------------------------
#  Partition latency from its timing view
# -----------------------------------------------------------------------------

# The view of a partition gives its clock pin a min and a max clock tree
# path, tabled by the slew at the pin. The slow view serves max and the
# fast view min, unless the min of the slow view is asked for. Returns
# picoseconds at the given slew.
proc view_latency {master kind {corner ""} {slew 40.0}} {
  if {$corner eq ""} {
    set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  }
  set variables [expr {$corner eq "slow" ? {SLOW_BLOCK_LIBS BLOCK_LIBS} : {FAST_BLOCK_LIBS BLOCK_LIBS}}]
  set view ""
  foreach variable $variables {
    if {![info exists ::env($variable)]} {
      continue
    }
    foreach path $::env($variable) {
      if {[string match $master.* [file tail $path]]} {
        set view $path
        break
      }
    }
    if {$view ne ""} {
      break
    }
  }
  if {$view eq ""} {
    error "aqm_top: no timing view of $master"
  }
  set stream [open $view]
  set text [read $stream]
  close $stream
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin(clk)} $text]
  }
  set arc [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    error "aqm_top: $view gives no ${kind}_clock_tree_path on clk"
  }
  regexp -start $arc {cell_rise\(([^)]*)\)\s*\{\s*values\(([^)]*)\)} $text -> template table
  set values [regexp -all -inline {[-0-9.eE+]+} $table]
  set index {}
  if {$template ne "scalar"} {
    set definition [string first "lu_table_template($template)" $text]
    regexp -start $definition {index_1\("([^"]*)"} $text -> index
    set index [split $index ,]
  }
  if {[llength $values] == 1 || [llength $index] != [llength $values]} {
    return [expr {[lindex $values 0] * $scale}]
  }

  # Linear between the two slews around the given one, flat beyond the table
  set value [lindex $values end]
  for {set i 0} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i]} {
      if {$i == 0} {
        set value [lindex $values 0]
      } else {
        set low [lindex $index [expr {$i - 1}]]
        set high [lindex $index $i]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
      }
      break
    }
  }
  return [expr {$value * $scale}]
}

# The registers of a partition lie between its min and max clock tree
# paths. The midpoint of the slow view stands for them.
proc partition_latency {master {slew 40.0}} {
  expr {([view_latency $master max slow $slew] + [view_latency $master min slow $slew]) / 2}
}

# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

# Slow is the latest rising arrival over both corners and fast the earliest.
proc top_clock_report {path} {
  set registers {}
  set macros {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk] -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram7_* $master] || [string match aqm_* $master]} {
      lappend macros [list $pin $master]
    } else {
      lappend registers $pin
    }
  }
  set slow [lmap pin $registers {get_property $pin arrival_max_rise}]
  set fast [lmap pin $registers {get_property $pin arrival_min_rise}]
  set count [llength $registers]
  set slow_mean [expr {[tcl::mathop::+ {*}$slow] / $count}]
  set fast_mean [expr {[tcl::mathop::+ {*}$fast] / $count}]

  set stream [open $path w]
  puts $stream [format "%-32s %8s %8s %8s %8s %8s" "Registers on clk" count mean min max skew]
  foreach name {slow fast} mean [list $slow_mean $fast_mean] values [list $slow $fast] {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $stream [format "%-32s %8d %8.1f %8.1f %8.1f %8.1f" "  $name (ps)" $count $mean $low $high \
      [expr {$high - $low}]]
  }
  puts $stream ""
  puts $stream [format "%-32s %8s %8s %8s %8s %8s %8s" "Macro clock pin" slow fast "slew" \
    "view min" "view max" offset]
  foreach entry [lsort -index 0 $macros] {
    lassign $entry pin master
    set pin_slow [get_property $pin arrival_max_rise]
    set pin_fast [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    if {[string match fakeram7_* $master]} {
      puts $stream [format "%-32s %8.1f %8.1f %8.1f %8s %8s %8.1f" [get_full_name $pin] $pin_slow $pin_fast \
        $slew - - [expr {$pin_slow - $slow_mean}]]
      continue
    }
    set low [view_latency $master min slow $slew]
    set high [view_latency $master max slow $slew]
    puts $stream [format "%-32s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $pin] $pin_slow $pin_fast \
      $slew $low $high [expr {$pin_slow + ($low + $high) / 2 - $slow_mean}]]
  }
  puts $stream ""
  puts $stream "Offsets are slow arrivals less the register mean, a partition taken at\
    the midpoint of its slow view's clock tree paths."
  close $stream
  set stream [open $path]
  puts [read $stream]
  close $stream
  return $slow_mean
}
