# =============================================================================
#  eco.tcl  --  threshold-voltage ECO on the routed layout
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_clocked_stage 7_route func

set swaps_file $out/7_eco_swaps.txt

# -----------------------------------------------------------------------------
#  Find: extracted timing and threshold swaps
# -----------------------------------------------------------------------------

# Cells on the paths that still miss setup on the extracted layout change to
# a faster threshold voltage of the same footprint, which moves no wire.
# Extraction drops the router's patches from the database, so this session
# only writes the list, and a second one applies it to the routed layout.
if {$::env(ECO_STEP) eq "find"} {
  set swaps {}
  if {$::env(ECO_VT_SWAP)} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/7_eco.spef
    read_spef $out/7_eco.spef
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -sequence vt_swap -skip_last_gasp
    level_step eco_find
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $masters $name] || [dict get $masters $name] eq $master} {
        continue
      }
      # Only a change of threshold voltage is taken over; a new size would
      # need the placer and the router.
      regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {} old_base
      regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_base
      if {$old_base eq $new_base} {
        lappend swaps [list $name $master]
      } else {
        puts "eco: $name left as [dict get $masters $name], not $master"
      }
    }
  }
  set stream [open $swaps_file w]
  foreach swap $swaps {
    puts $stream $swap
  }
  close $stream
  puts "eco: [llength $swaps] cells to swap"
  exit
}

# -----------------------------------------------------------------------------
#  Apply
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set stream [open $swaps_file]
set count 0
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $stream
puts "eco: $count cells swapped"

save_stage 7_eco
