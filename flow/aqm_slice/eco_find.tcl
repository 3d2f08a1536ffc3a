# =============================================================================
#  eco_find.tcl  --  input paths onto LVT
# =============================================================================

# The reply and reset inputs enter their registers through the port buffer,
# at most a select and two hold buffers, and the keep and valid inputs pass
# the last-byte encoder and the ready logic. Setup repair leaves most of
# these paths alone, since the flow reads others worse, so every cell on
# them that is RVT goes to LVT. SLVT took too much of their hold slack at FF.
set reply_ports [get_ports {rsp_valid rsp_admit rsp_addr[*] rst_n pkt_tvalid pkt_tkeep[*]}]
set reply_swaps 0
foreach port $reply_ports {
  foreach path [find_timing_paths -through $port -path_delay max -group_path_count 5 -endpoint_path_count 1] {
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
