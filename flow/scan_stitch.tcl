# =============================================================================
#  scan_stitch.tcl  --  scan chains in the planned order
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_global_place
source $out/scan_chains.tcl

set block [ord::get_db_block]
foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out flops

  # Shift path
  set net [[$block findBTerm $scan_in] getNet]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_stitch: no flop $name"
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      $output connect $net
    }
  }

  # Scan output
  # The port leaves the constant that the netlist gave it and takes the last
  # flop's output. The tie cell and port buffer left without load go.
  set port [$block findBTerm $scan_out]
  set constant [$port getNet]
  $port disconnect
  $port connect $net
  while {$constant ne "NULL" && [llength [$constant getBTerms]] == 0 \
      && [llength [$constant getITerms]] == 1} {
    set driver [[lindex [$constant getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set upstream [expr {[$driver findITerm A] eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $constant
    set constant $upstream
  }
  puts "scan_stitch: $clock chain $scan_in to $scan_out, [llength $flops] flops"
}

save_stage 4_scan_stitch
