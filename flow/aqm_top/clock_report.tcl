# =============================================================================
#  clock_report.tcl  --  clock arrivals at the top's registers and macros
# =============================================================================

# -----------------------------------------------------------------------------
#  Partition latency from its timing view
# -----------------------------------------------------------------------------

# The view of a partition gives its clock pin a min and a max clock tree
# path. The slow view serves max and the fast view min. Returns picoseconds.
proc view_latency {master kind} {
  set variables [expr {$kind eq "max" ? {SLOW_BLOCK_LIBS BLOCK_LIBS} : {FAST_BLOCK_LIBS BLOCK_LIBS}}]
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
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    set start [string first {pin(clk)} $text]
  }
  set arc [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0} {
    error "aqm_top: $view gives no ${kind}_clock_tree_path on clk"
  }
  regexp -start $arc {values\(([^)]*)\)} $text -> table
  set numbers [regexp -all -inline {[-0-9.eE+]+} $table]
  set value [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$numbers] : [tcl::mathfunc::min {*}$numbers]}]
  return [expr {$value * $scale}]
}

# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

# Slow is the latest rising arrival over both corners and fast the earliest.
# A partition's registers are taken at its pin arrival plus its view latency.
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
  puts $stream [format "%-32s %8s %8s %8s %8s %8s %8s" "Macro clock pin" slow fast latency \
    "regs slow" "regs fast" offset]
  foreach entry [lsort -index 0 $macros] {
    lassign $entry pin master
    set pin_slow [get_property $pin arrival_max_rise]
    set pin_fast [get_property $pin arrival_min_rise]
    if {[string match fakeram7_* $master]} {
      puts $stream [format "%-32s %8.1f %8.1f %8s %8s %8s %8.1f" [get_full_name $pin] $pin_slow $pin_fast \
        - - - [expr {$pin_slow - $slow_mean}]]
      continue
    }
    set latency_max [view_latency $master max]
    set latency_min [view_latency $master min]
    puts $stream [format "%-32s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $pin] $pin_slow $pin_fast \
      $latency_max [expr {$pin_slow + $latency_max}] [expr {$pin_fast + $latency_min}] \
      [expr {$pin_slow + $latency_max - $slow_mean}]]
  }
  close $stream
  set stream [open $path]
  puts [read $stream]
  close $stream
  return $slow_mean
}
