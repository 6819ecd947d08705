# Paragonite-LDC array, the copies' own constraints for flat timing

# The array's constraints are written for the copies' views, which hold no path between two registers. Flat timing
# reads each copy's netlist, so each copy gets the exceptions and derates that its own constraints set.

# Clock domain crossings inside each copy
# The words between clk and pclk are sampled only behind two-stage synchronizers of their qualifiers, so each
# direction is bounded by one clk period and hold between the unrelated clocks is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
