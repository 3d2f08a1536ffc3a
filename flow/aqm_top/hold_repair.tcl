# =============================================================================
#  hold_repair.tcl  --  hold repair of the top without SLVT cells
# =============================================================================

# Hold repair wants delay, and an SLVT cell gives the least of it for its
# area and the most leakage. The layout of top_burn_views held 5,019 hold
# buffers from the tree stage and 25.4% SLVT cells, over the limit of 25%.
# The top's hold repair therefore takes the delay cells and the LVT and RVT
# buffers only, in both stages that repair hold. Setup repair keeps SLVT.
#
# The top's outputs on the core clock are repaired 15 ps beyond the mean
# clock arrival, measured afresh at each repair. The flow reads the SDC
# before it estimates wires, so the SDC's reference register lies earlier
# than sign-off's (on top_s6_repeat at FF, cw2_data[94] read +22.8 ps of hold
# against it and +5.2 ps against the reference taken with estimated wires).
# The flat run, in which every partition's registers count towards the mean,
# put that mean 9.4 ps later still at FF, and eight cw2_data outputs that
# passed hold at +2.5 ps in the top's own run missed it by up to 6.89 ps
# there (runs/flat_timing.rst, section 5). On top_s6_repeat's routed
# database 14 of the 2,162 core outputs lay under 15 ps. The margin holds
# only while repair runs, and the budgets are set back to the SDC's against
# the same fresh reference: the SDC's own reference pin may have been
# deleted by sizing in the meantime (STA-0104). Sign-off reads the SDC alone.
set ::output_hold_margin 15.0
set ::core_outputs {pkt*_tready cw*_valid cw*_addr[*] cw*_beat[*] cw*_data[*]
                    dq_req_ready dq_rsp_* dq_rel_ready dq_enq_*
                    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

proc ::core_output_ports {} {
  set ports [get_ports -quiet $::core_outputs]
  if {![llength $ports]} { error "hold_repair: none of the core outputs found" }
  return $ports
}

proc ::repair_hold {args} {
  set slvt [get_lib_cells *_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set_dont_use $slvt
  set_output_delay {*}[at_mean_arrival clk] -min [expr {-$::output_hold_margin}] [core_output_ports]
  repair_timing -hold {*}$args
  set_output_delay {*}[at_mean_arrival clk] -min 0 [core_output_ports]
  unset_dont_use $slvt
  set_dont_use $::env(DONT_USE)
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
