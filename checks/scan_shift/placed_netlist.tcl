# =============================================================================
#  placed_netlist.tcl  --  netlist of a placed database
# =============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
