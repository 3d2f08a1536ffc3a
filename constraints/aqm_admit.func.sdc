# ==============================================================================
# aqm_admit.func.sdc
# Admission partition, functional mode (ps, fF)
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

# The register files have typical views only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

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

# The inputs registered at the pin keep 181 ps inside, which covers their port
# buffer and the hold delay that the fast corner asks for. The others keep
# their version 1 budgets.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Slice requests, written into the slot queues at the input, and replies
set_input_delay  {*}$outside -max 706 [get_ports {req_valid[*] req_voq[*] req_dp[*] req_first[*] req_last[*] req_bytes[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {req_valid[*] req_voq[*] req_dp[*] req_first[*] req_last[*] req_bytes[*]}]
set_output_delay {*}$outside -max 565 [get_ports {rsp_valid[*] rsp_admit[*] rsp_addr[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rsp_valid[*] rsp_admit[*] rsp_addr[*]}]

# Pointer queue
set_input_delay  {*}$outside -max 565 [get_ports {ptr_valid ptr_value[*] ptr_low}]
set_input_delay  {*}$outside -min 0   [get_ports {ptr_valid ptr_value[*] ptr_low}]
set_output_delay {*}$outside -max 565 [get_ports {ptr_credit ptr_return_valid ptr_return[*]}]
set_output_delay {*}$outside -min 0   [get_ports {ptr_credit ptr_return_valid ptr_return[*]}]

# Descriptor links
set_output_delay {*}$outside -max 565 [get_ports {lnk_valid lnk_addr[*] lnk_next[*] lnk_eop lnk_trim lnk_bytes[*] lnk_slice[*] lnk_voq[*]}]
set_output_delay {*}$outside -min 0   [get_ports {lnk_valid lnk_addr[*] lnk_next[*] lnk_eop lnk_trim lnk_bytes[*] lnk_slice[*] lnk_voq[*]}]

# Dequeue requests, registered at the input
set_input_delay  {*}$outside -max 760 [get_ports {dq_valid dq_voq[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {dq_valid dq_voq[*]}]

# Head pointer, sent unregistered from the head register file in E0
set_output_delay {*}$outside -max 565 [get_ports {hd_valid hd_error}]
set_output_delay {*}$outside -min 0   [get_ports {hd_valid hd_error}]
set_output_delay {*}$outside -max 518 [get_ports {hd_ptr[*]}]
set_output_delay {*}$outside -min 0   [get_ports {hd_ptr[*]}]

# Next pointer from the bank decoder in E2, registered at the input
set_input_delay  {*}$outside -max 760 [get_ports {nx_valid nx_ptr[*] nx_linked nx_uncorr}]
set_input_delay  {*}$outside -min 0   [get_ports {nx_valid nx_ptr[*] nx_linked nx_uncorr}]

# Configuration bus from the core-side register block
set_input_delay  {*}$outside -max 565 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 565 [get_ports {cfg_ack cfg_rdata[*] cfg_hit init_done}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_ack cfg_rdata[*] cfg_hit init_done}]

# Reset from the top's distribution register
set_input_delay  {*}$outside -max 760 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max 565 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 565 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
