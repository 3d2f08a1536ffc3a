# =============================================================================
#  place_before_global.tcl  --  request queues held beside their pins
# =============================================================================

# A slice's request queue (two entries, the count and the indexes) takes its
# pins in the cycle they arrive, and only its head leaves for the pipeline.
# Left free, the queues of all four slices stood beside the register files
# at the south edge, 62 um from the pins of slices 2 and 3 on the north
# edge, and the hold cell that repair put at those pins drove that wire
# (-202 ps at SS on the new pins). Each queue is held during global
# placement in a box beside its slice's pins.
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round(10.0 * $units_per_um)}]
set margin [expr {round(2.0 * $units_per_um)}]
set widths [dict create req_valid 1 req_first 1 req_last 1 req_voq 8 req_dp 2 req_bytes 8 \
  rsp_valid 1 rsp_admit 1 rsp_addr 13]

# Pins of each slice's group
set boxes [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> name bit] || ![dict exists $widths $name]} {
    continue
  }
  set slice [expr {$bit / [dict get $widths $name]}]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $boxes $slice]} {
    lassign [dict get $boxes $slice] x1 x2 y0
    dict set boxes $slice [list [expr {min($x1, $x)}] [expr {max($x2, $x)}] $y0]
  } else {
    dict set boxes $slice [list $x $x $y]
  }
}

# Boxes and members
foreach slice [lsort [dict keys $boxes]] {
  lassign [dict get $boxes $slice] x1 x2 y0
  set x1 [expr {max([$core xMin], $x1 - $margin)}]
  set x2 [expr {min([$core xMax], $x2 + $margin)}]
  if {$y0 > ([$core yMin] + [$core yMax]) / 2} {
    set y1 [expr {[$core yMax] - $depth}]
    set y2 [$core yMax]
  } else {
    set y1 [$core yMin]
    set y2 [expr {[$core yMin] + $depth}]
  }
  set fence [odb::dbRegion_create $block slot_$slice]
  odb::dbBox_create $fence $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $fence slot_$slice]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp {^u_slot\.(entry|count|read_index|write_index)\\\[(\d)\\\]} [$inst getName] -> - index]
        && $index == $slice && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  puts "aqm_admit: $members cells of slice $slice's request queue held in\
    {[expr {$x1 / double($units_per_um)}] [expr {$y1 / double($units_per_um)}]\
    [expr {$x2 / double($units_per_um)}] [expr {$y2 / double($units_per_um)}]}"
}
