# =============================================================================
#  eco_find.tcl  --  hold delay cells on late paths to a faster Vt
# =============================================================================

# Timing repair may not choose the delay cells, so its threshold swaps pass
# over the ones that hold repair put on the input paths. On the paths that
# still miss setup each delay cell goes one threshold voltage faster, and
# back again where that breaks hold at the fast corner.
set hold_swaps 0
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "" || $inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(HB\dxp67)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
      continue
    }
    set faster [expr {$vt eq "R" ? "L" : "SL"}]
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$faster]
    set hold [lindex [find_timing_paths -path_delay min -through $pin -scenes fast] 0]
    if {$hold ne "" && [get_property $hold slack] < 0} {
      $inst swapMaster $master
      continue
    }
    incr hold_swaps
  }
}
puts "aqm_admit: $hold_swaps hold delay cells on late paths one threshold voltage faster"
