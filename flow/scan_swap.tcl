# =============================================================================
#  scan_swap.tcl  --  plain flip-flops to their scan twins
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net in $level"
}

# -----------------------------------------------------------------------------
#  Twin of every flop
# -----------------------------------------------------------------------------

# SDFH has the same clock, data and inverted output as DFFHQN, plus SE and SI,
# so the swap keeps function and polarity. It has no asynchronous reset, and
# nor may any flop that comes here. The twin joins the group of the flop it
# replaces, so a unit held in a strip stays there.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} $name]} {
    lappend missing "[$inst getName] ($name)"
  }
}
if {[llength $missing] > 0} {
  error "scan_swap: [llength $missing] flops have no scan twin, first [lrange $missing 0 4]"
}
global_connect
puts "scan_swap: $swapped flops swapped to SDFH"

save_stage 2_scan_swap
