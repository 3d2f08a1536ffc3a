# =============================================================================
#  eco_find.tcl  --  hold delay cells on late paths to a faster Vt
# =============================================================================

# Timing repair may not choose the delay cells, so its threshold swaps pass
# over the ones that hold repair put on the input paths. On the paths that
# miss setup or meet it by less than 30 ps each delay cell takes the fastest
# threshold voltage that keeps the tree stage's hold margin at the fast
# corner. The margin covers paths that sign-off reads worse than this
# session: a dequeue input that this session left alone missed there.
set hold_margin 5
set setup_reach 30
set hold_swaps 0
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_reach] {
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
    set choices [expr {$vt eq "R" ? {SL L} : {SL}}]
    foreach faster $choices {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$faster]
      set hold [lindex [find_timing_paths -path_delay min -through $pin -scenes fast] 0]
      if {$hold eq "" || [get_property $hold slack] >= $hold_margin} {
        incr hold_swaps
        break
      }
      $inst swapMaster $master
    }
  }
}
puts "aqm_admit: $hold_swaps hold delay cells on late paths to a faster threshold voltage"
