# =============================================================================
#  cts_after_tree.tcl  --  own leaves for the registers behind the pins
# =============================================================================

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join $flow_dir pin_leaves.tcl]

# The reply and reset inputs get 181 ps inside and enter a register next to
# the pin. On the tree alone the reply registers stood 37 ps ahead of the
# mean at SS and still took three hold buffers at FF. The
# slow corner moves about 1.7 times as far as the fast one and stays within
# 32 ps, inside the 47 ps (5% of the period) that sign-off allows, because
# every picosecond ahead comes off these inputs' setup slack at SS.
clock_pin_registers [get_ports {rsp_valid rsp_admit rsp_addr[*] rst_n}] 15.0 32.0
estimate_parasitics -placement
