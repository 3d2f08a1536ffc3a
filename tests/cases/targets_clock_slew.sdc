create_clock -name clk -period 941 [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
