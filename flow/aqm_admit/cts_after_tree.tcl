# =============================================================================
#  cts_after_tree.tcl  --  own leaves for the registers behind the pins
# =============================================================================

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file join $flow_dir pin_leaves.tcl]

# The dequeue, next-pointer and reset inputs get 181 ps inside and enter a
# register next to the pin. The requests, with 235 ps, stay on the tree: on
# leaves of their own their 160 registers took 75 ps of clock slew. The slow
# corner moves about 1.7 times as far as the fast one and stays within
# 32 ps, inside the 47 ps (5% of the period) that sign-off allows, because
# every picosecond ahead comes off these inputs' setup slack at SS.
clock_pin_registers [get_ports {dq_valid dq_voq[*] nx_valid nx_ptr[*] nx_linked nx_uncorr rst_n}] 15.0 32.0
estimate_parasitics -placement
