# =============================================================================
#  eco_find.tcl  --  input paths onto LVT
# =============================================================================

# The reply and reset inputs enter their registers through the port buffer,
# at most a select and two hold buffers, and the keep and valid inputs pass
# the last-byte encoder and the ready logic. Setup repair leaves most of
# these paths alone, since the flow reads others worse, so every cell on
# them that is RVT goes to LVT. SLVT took too much of their hold slack at FF.
# The register at the end goes to LVT too, for a setup time about 11 ps
# shorter at SS. Its hold time at FF is up to 3 ps longer, so it stays RVT
# where that leaves less than 5 ps of hold slack, as on the reply address.
set hold_margin 5.0
set reply_ports [get_ports {rsp_valid rsp_admit rsp_addr[*] rst_n pkt_tvalid pkt_tkeep[*]}]
set reply_swaps 0
foreach port $reply_ports {
  foreach path [find_timing_paths -through $port -path_delay max -group_path_count 5 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set register [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if {$register ne "" && $register ne "NULL"
        && [regexp {^(SDF.*)_ASAP7_75t_R$} [[$register getMaster] getName] -> base]} {
      set rvt_master [$register getMaster]
      $register swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {[get_property $endpoint slack_min] < $hold_margin} {
        $register swapMaster $rvt_master
      } else {
        incr reply_swaps
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "" || $inst eq "NULL"} {
        continue
      }
      if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base] || [string match SDF* $base]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      incr reply_swaps
    }
  }
}
puts "aqm_slice: $reply_swaps cells on the input paths to LVT"
