# ==============================================================================
# pnr_constraints.tcl
# Router settings sourced after each read of the constraints
# ==============================================================================

# Every step aims at the sign-off timing. The port budgets are fixed delays,
# not shares of the period, so they do not grow with a missed clock.
set_signoff_aim -ports 0
