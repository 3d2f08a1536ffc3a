source constraints/aqm_slice.func.sdc

# Four hundred picoseconds of setup uncertainty make every path of the slice fail.
set_clock_uncertainty -setup 400 [get_clocks clk]
