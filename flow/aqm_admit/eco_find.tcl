# =============================================================================
#  eco_find.tcl  --  late input paths closed as sign-off reads them
# =============================================================================

# Hold repair sized the delay cells of the input paths by the router's own
# reading, which counts crosstalk on their slow edges. Sign-off counts none,
# and there dq_voq[5] missed setup by 20.5 ps with 18.2 ps of hold to spare
# at FF. This step therefore reads timing as sign-off does.
source [file join [file dirname $::env(CONSTRAINTS_HOOK)] $level signoff_reading.tcl]
read_timing_as_signoff
set hold_margin 5
set block [ord::get_db_block]

proc vt_base {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# -----------------------------------------------------------------------------
#  Delay cells
# -----------------------------------------------------------------------------

# Repair may not choose the delay cells, so its threshold swaps pass over
# them. A delay cell on a path that misses setup or meets it by less than
# the reach takes the fastest threshold voltage that keeps the tree stage's
# hold margin at the fast corner.
set setup_reach 10
set hold_swaps 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_reach] {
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

# -----------------------------------------------------------------------------
#  Other cells
# -----------------------------------------------------------------------------

# Setup repair changes threshold voltages on what still misses, and keeps a
# few picoseconds for extraction that differs from sign-off's. Its own hold
# repair may resize cells, which the applied list would not carry, so every
# change of size is taken back here, and so is every swap on a path whose
# hold at the fast corner then falls below the margin.
set setup_margin 3
set delay_cells [get_cells -filter "ref_name =~ HB*"]
set_dont_touch $delay_cells
repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $setup_margin
unset_dont_touch $delay_cells

set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [vt_base [dict get $masters $name]] ne [vt_base [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr resized
  }
}

set restored 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 400 -endpoint_path_count 1 -slack_max $hold_margin] {
  foreach point [lreverse [get_property $path points]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
    if {$inst eq "" || $inst eq "NULL" || ![dict exists $masters [$inst getName]]} {
      continue
    }
    set first [dict get $masters [$inst getName]]
    if {[[$inst getMaster] getName] eq $first || [string match HB* $first]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $first]
    incr restored
    set end [get_property $path endpoint]
    if {[get_property [lindex [find_timing_paths -path_delay min -to $end -scenes fast] 0] slack] >= $hold_margin} {
      break
    }
  }
}
puts "aqm_admit: $resized changes of size and $restored threshold swaps taken back"

# -----------------------------------------------------------------------------
#  Registers
# -----------------------------------------------------------------------------

# Repair leaves the registers alone. A register at the end of a path that
# still misses the repair's margin takes the first faster threshold voltage
# that meets it, or else the fastest, while hold into and out of the register
# keeps the margin at the fast corner.
proc hold_around {cell} {
  set worst ""
  foreach direction {-from -to} {
    set path [lindex [find_timing_paths -path_delay min -scenes fast $direction $cell] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

set register_swaps 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_margin] {
  set end [get_property $path endpoint]
  set cell [get_cells -of_objects $end]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![regexp {^(SDFH\w+)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    continue
  }
  set kept $master
  foreach faster [expr {$vt eq "R" ? {L SL} : {SL}}] {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$faster]
    set hold [hold_around $cell]
    if {$hold ne "" && $hold < $hold_margin} {
      break
    }
    set kept [$inst getMaster]
    if {[get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $end] 0] slack] >= $setup_margin} {
      break
    }
  }
  $inst swapMaster $kept
  if {$kept ne $master} {
    incr register_swaps
  }
}
puts "aqm_admit: $register_swaps registers on late paths to a faster threshold voltage"

# Paths left
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -digits 1
