# =============================================================================
#  gate.tcl  --  placed design held to its supplies and macros
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_place

set block  [ord::get_db_block]
set report [open $out/gate.txt w]
set failed 0

proc finding {kind text} {
  global report failed
  puts $report "$kind $text"
  incr failed
}

# -----------------------------------------------------------------------------
#  Netlist for the constraint check and the equivalence proof
# -----------------------------------------------------------------------------

write_verilog $out/5_place.v

# -----------------------------------------------------------------------------
#  Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every instance, taps and macros included, must sit on a
# supply net of its own kind.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      finding unconnected_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$net getSigType] ne $kind} {
      finding wrong_supply "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
if {$supply_pins == 0} {
  finding unconnected_supply "no supply pin found"
}

# -----------------------------------------------------------------------------
#  Macros
# -----------------------------------------------------------------------------

# A macro must be placed and fixed, on the manufacturing grid, inside the core
# and clear of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    finding illegal_macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding illegal_macro "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    finding illegal_macro "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {[string compare $a $b] >= 0} {
      continue
    }
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      finding illegal_macro "$a overlaps $b"
    }
  }
}

puts $report [format "checked %d supply pins and %d macros, %d findings" $supply_pins [llength $macros] $failed]
close $report
if {$failed > 0} {
  puts "gate: $failed findings, see $out/gate.txt"
  exit 1
}
