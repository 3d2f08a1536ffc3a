# ==============================================================================
# aqm_slice.func.sdc
# Port slice, functional mode (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# A timing view is written without drivers, which would count into every arc.
if {![info exists ::view_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, version 2
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Packet input from the west pins
set_input_delay  {*}$outside -max 565 [get_ports {pkt_tvalid pkt_tdata[*] pkt_tkeep[*] pkt_tlast pkt_tuser[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {pkt_tvalid pkt_tdata[*] pkt_tkeep[*] pkt_tlast pkt_tuser[*]}]
set_output_delay {*}$outside -max 565 [get_ports pkt_tready]
set_output_delay {*}$outside -min 0   [get_ports pkt_tready]

# Admission requests and replies
set_output_delay {*}$outside -max 565 [get_ports {req_valid req_voq[*] req_dp[*] req_first req_last req_bytes[*]}]
set_output_delay {*}$outside -min 0   [get_ports {req_valid req_voq[*] req_dp[*] req_first req_last req_bytes[*]}]
set_input_delay  {*}$outside -max 760 [get_ports {rsp_valid rsp_admit rsp_addr[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rsp_valid rsp_admit rsp_addr[*]}]

# Cell writes towards the south register stage
set_output_delay {*}$outside -max 565 [get_ports {cw_valid cw_addr[*] cw_beat[*] cw_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cw_valid cw_addr[*] cw_beat[*] cw_data[*]}]

# Reset and traffic enable from top registers
set_input_delay  {*}$outside -max 760 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_input_delay  {*}$outside -max 565 [get_ports enable]
set_input_delay  {*}$outside -min 0   [get_ports enable]

# Scan
set_input_delay  {*}$outside -max 565 [get_ports {scan_en scan_in}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 565 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
