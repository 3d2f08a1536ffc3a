# ==============================================================================
# aqm_top.func.sdc
# Top level, functional mode (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 941   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk apb_clk}]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Every SRAM has a typical view only, so its delays take 10% each way. The
# register files lie inside the partitions and are timed here when the levels
# are read flat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeregfile_128x64}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Packet inputs on the west edge
set_input_delay  {*}$core -max 375 [get_ports {pkt*_tvalid pkt*_tdata[*] pkt*_tkeep[*] pkt*_tlast pkt*_tuser[*]}]
set_input_delay  {*}$core -min 0   [get_ports {pkt*_tvalid pkt*_tdata[*] pkt*_tkeep[*] pkt*_tlast pkt*_tuser[*]}]
set_output_delay {*}$core -max 375 [get_ports pkt*_tready]
set_output_delay {*}$core -min 0   [get_ports pkt*_tready]

# Cell writes on the south edge
set_output_delay {*}$core -max 470 [get_ports {cw*_valid cw*_addr[*] cw*_beat[*] cw*_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {cw*_valid cw*_addr[*] cw*_beat[*] cw*_data[*]}]

# Dequeue port on the notch
set_input_delay  {*}$core -max 425 [get_ports {dq_req_valid dq_req_voq[*] dq_rel_valid dq_rel_ptr[*]}]
set_input_delay  {*}$core -min 0   [get_ports {dq_req_valid dq_req_voq[*] dq_rel_valid dq_rel_ptr[*]}]
set_output_delay {*}$core -max 425 [get_ports {dq_req_ready dq_rsp_* dq_rel_ready dq_enq_*}]
set_output_delay {*}$core -min 0   [get_ports {dq_req_ready dq_rsp_* dq_rel_ready dq_enq_*}]

# Scan, 30% of the period. Chain 7 is timed on the APB clock below.
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 283 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 283 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ------------------------------------------------------------------------------
# APB clock interface
# ------------------------------------------------------------------------------

set apb [at_mean_arrival apb_clk]

set_input_delay  {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain 7, 30% of the period
set_input_delay  {*}$apb -max 3000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter a two-stage synchroniser
# in their own domain, so each path is bounded to one core period and its hold
# check is dropped.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# ------------------------------------------------------------------------------
# APB to core crossing
# ------------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing ends on a synchroniser or on
# data that the four-phase handshake holds still, so each path is bounded to
# one core period and its hold check is dropped.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
