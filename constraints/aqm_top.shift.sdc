# ==============================================================================
# aqm_top.shift.sdc
# Top level, scan shift mode (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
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

# Every flop shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets, 30% of the period
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_clk]

# Scan chain 7 runs on the APB clock, the other chains on the core clock.
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set core_inputs  [get_ports -filter "direction == input" {pkt* dq_req_valid dq_req_voq[*] dq_rel_valid \
                    dq_rel_ptr[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {pkt* cw* dq_* scan_out[0] scan_out[1] scan_out[2] \
                    scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$apb  -max 3000 $apb_inputs
set_input_delay  {*}$apb  -min 0    $apb_inputs
set_output_delay {*}$apb  -max 3000 $apb_outputs
set_output_delay {*}$apb  -min 0    $apb_outputs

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
