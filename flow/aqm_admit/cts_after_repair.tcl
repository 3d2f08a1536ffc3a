# =============================================================================
#  cts_after_repair.tcl  --  hold delay cells moved to their loads
# =============================================================================

# Hold repair puts its delay cell next to the net's driver. On the request
# inputs of the northern slices, whose slot registers stand beside the
# register files at the south edge, that cell then drove 62 um of wire, and
# one that repair later grew to HB3 took 250 ps of the 235 ps that the
# partition keeps for these inputs. A delay cell whose wire is longer than
# this limit moves to the middle of its loads, so that the buffer before it
# drives the wire. Its delay at the fast corner, and so hold, hardly changes.
set hold_wire_limit 20.0

set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double($units_per_um) <= $hold_wire_limit} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set pin [$iterm getBBox]
    incr x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  incr moved
}
puts "aqm_admit: $moved hold delay cells moved to their loads"
