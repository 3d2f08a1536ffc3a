# ==============================================================================
# check_sdc.tcl
# Constraint check of a netlist, and its timing view
# ==============================================================================

set top    $::env(CHECK_TOP)
set report $::env(CHECK_REPORT)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $top

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_VIEW)]} {
    set ::view_model 1
}
read_sdc $::env(CHECK_SDC)

# ------------------------------------------------------------------------------
# Timing view for the level above
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_VIEW)]} {
    write_timing_model -library_name ${top}_view -cell_name $top $::env(CHECK_VIEW)
    set out [open $report w]
    puts $out "view $::env(CHECK_VIEW) written from $::env(CHECK_NETLIST)"
    close $out
    exit 0
}

# ------------------------------------------------------------------------------
# Gaps in the constraints
# ------------------------------------------------------------------------------

# Each kind is counted alone, so that the summary names what is missing. An
# asynchronous input that only set_max_delay bounds has no input delay, and an
# output that no arc reaches (a scan output before stitching) has no path, so
# these are counted apart.
proc listed {text} {
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^  (\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

proc bounded {side name} {
    set object [expr {$side eq "from" ? [get_ports $name] : [concat [get_ports -quiet $name] [get_pins -quiet $name]]}]
    return [llength [find_timing_paths -$side $object -path_delay max]]
}

set kinds {
    no_input_delay no_output_delay multiple_clock no_clock
    unconstrained_endpoints loops generated_clocks
}
set failed 0
set summary {}
set details {}
set apart {}
foreach kind $kinds {
    with_output_to_variable text { check_setup -verbose -$kind }
    set names [listed $text]
    set count [llength $names]
    if {$count == 0 && [regexp {Warning:.*?(\d+)} $text -> number]} {
        set count $number
    }
    if {$kind eq "no_input_delay"} {
        foreach name $names {
            if {[bounded from $name]} {
                lappend apart "bounded by set_max_delay alone: $name"
                incr count -1
            }
        }
    }
    if {$kind eq "unconstrained_endpoints"} {
        foreach name $names {
            if {[bounded to $name]} {
                lappend apart "bounded by set_max_delay alone: $name"
                incr count -1
            } elseif {[llength [get_ports -quiet $name]] && ![llength [find_timing_paths -to [get_ports $name] -unconstrained]]} {
                lappend apart "output that no arc reaches: $name"
                incr count -1
            }
        }
    }
    if {$count > 0} {
        incr failed
    }
    lappend summary [format "check %-24s %6d" $kind $count]
    append details "---- $kind\n$text\n"
}

# Names in the constraints that match no object
set log [open $::env(CHECK_LOG)]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} [read $log]]
close $log
if {$unmatched > 0} {
    incr failed
}
lappend summary [format "check %-24s %6d" unmatched_names $unmatched]

# ------------------------------------------------------------------------------
# Slack with ideal wires
# ------------------------------------------------------------------------------

with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -digits 1 }
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -format full -digits 1
}

set out [open $report w]
puts $out [join $summary "\n"]
puts $out "slack [string trim $worst] [string trim $total]"
puts $out ""
puts $out [join $apart "\n"]
puts $out ""
puts $out $details
puts $out $paths
close $out

exit [expr {$failed > 0}]
