# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with its partitions
# ==============================================================================

set top    $::env(FLAT_TOP)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set runs   $::env(FLAT_RUNS)
set root   [pwd]
set_thread_count $::env(FLAT_THREADS)

set report [open $::env(FLAT_REPORT) w]
set failures {}

proc note {line} {
  puts $::report $line
  puts $line
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}

proc finish {} {
  global mode corner failures
  if {[llength $failures]} {
    note "flat $mode $corner FAIL ([llength $failures] failures)"
    close $::report
    exit 1
  }
  note "flat $mode $corner PASS"
  close $::report
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set netlists {}
set parasitics {}
dict for {level run} $runs {
  set netlist $run/layout/final.v
  set spef $run/parasitics/$corner.spef
  if {[file exists $netlist]} {
    dict set netlists $level $netlist
  } else {
    fail "missing netlist $netlist"
  }
  if {[file exists $spef]} {
    dict set parasitics $level $spef
  } else {
    fail "missing parasitics $spef"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC)] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}

# Timing without every netlist is meaningless, but a missing SPEF still lets
# the rest be timed, so that its figures show what the parasitics would add.
if {[dict size $netlists] != [dict size $runs]} {
  finish
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

foreach liberty $::env(FLAT_LIBS) {
  read_liberty $liberty
}

# The top goes last, so that its partitions' modules are known when it is read.
dict for {level netlist} $netlists {
  if {$level ne $top} {
    read_verilog $netlist
  }
}
read_verilog [dict get $netlists $top]
link_design -hier $top

# ------------------------------------------------------------------------------
# Partition copies
# ------------------------------------------------------------------------------

set copies {}
dict for {level netlist} $netlists {
  if {$level eq $top} {
    continue
  }
  set found [get_cells -quiet -filter "ref_name == $level"]
  if {![llength $found]} {
    fail "no copy of $level in $top"
  }
  foreach cell $found {
    if {![get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] is linked as a leaf cell, not as the netlist of $level"
    }
    dict set copies [get_full_name $cell] $level
  }
}
note "flat $mode $corner copies: [join [lmap {name level} $copies {string cat $name=$level}] { }]"

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The SPEF is read before the constraints and again after them, because the
# constraints ask for clock arrivals, after which a later load is only seen
# once the parasitics are read again.
proc read_parasitics {} {
  global top copies parasitics
  if {[dict exists $parasitics $top]} {
    read_spef_checked {} [dict get $parasitics $top]
  }
  dict for {name level} $copies {
    if {[dict exists $parasitics $level]} {
      read_spef_checked $name [dict get $parasitics $level]
    }
  }
}

proc read_spef_checked {path file} {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  if {[catch {read_spef {*}$options $file} message]} {
    fail "parasitics $file not read: $message"
    dict unset ::parasitics [expr {$path eq "" ? $::top : [dict get $::copies $path]}]
  }
}

read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

proc owner {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::copies $head] && [string first / $name] > 0} {
    return $head
  }
  return $::top
}

# A driver whose net has no load has no wire, so the SPEF has no entry for it.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set partial 0
regexp {Found (\d+) partially unannotated drivers} $text -> partial
set unloaded 0
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input || direction == bidirect"]]
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr loads
    }
  }
  if {$loads} {
    dict incr missing [owner $name]
  } else {
    incr unloaded
  }
}
note "flat $mode $corner annotation: $unloaded unloaded drivers without parasitics, $partial partly annotated"
dict for {name count} $missing {
  fail "$count loaded drivers in $name have no parasitics"
}
if {$partial} {
  fail "$partial drivers are only partly annotated"
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    fail "no figure in the output of '$command'"
    return 0.0
  }
  return $value
}

foreach {side delay} {setup max hold min} {
  set worst [figure [list report_worst_slack -$delay -digits 2] {worst slack \S+ (-?[0-9.]+)}]
  set total [figure [list report_tns -$delay -digits 2] {tns \S+ (-?[0-9.]+)}]
  set ends [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.0001]]
  note [format "flat %-5s %-2s %-5s WNS %9.2f ps  TNS %11.2f ps  failing endpoints %d" $mode $corner $side $worst $total $ends]
  if {$worst < 0} {
    fail "$side slack $worst ps"
  }
}

# ------------------------------------------------------------------------------
# Paths across partition boundaries
# ------------------------------------------------------------------------------

# The worst path of each pair of owners is listed, so that four copies of one
# path do not hide the other boundaries.
set details [open $::env(FLAT_PATHS) w]
foreach {side delay} {setup max hold min} {
  set crossing {}
  dict for {name level} $copies {
    set pins [get_pins $name/*]
    foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      set pair "[owner $from] [owner $to]"
      if {![dict exists $crossing $pair] || $slack < [lindex [dict get $crossing $pair] 0]} {
        dict set crossing $pair [list $slack [owner $from] [owner $to] $from $to]
      }
    }
    puts $details "==== $side through $name"
    with_output_to_variable text [list report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 2]
    puts $details $text
  }
  foreach entry [lsort -real -index 0 [dict values $crossing]] {
    lassign $entry slack from_owner to_owner from to
    note [format "flat %-5s %-2s %-5s crossing %9.2f ps  %-8s -> %-8s  %s -> %s" $mode $corner $side $slack $from_owner $to_owner $from $to]
  }
  if {![dict size $crossing] && [dict size $copies]} {
    fail "no $side path crosses a partition boundary"
  }
}
close $details

finish
