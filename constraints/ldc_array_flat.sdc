# Paragonite-LDC array, the copies' own constraints for flat timing

# The array's constraints are written for the copies' views, which hold no path between two registers. Flat timing
# reads each copy's netlist, so each copy gets the exceptions and derates that its own constraints set.

# Clock domain crossings inside each copy
# The words between clk and pclk are sampled only behind two-stage synchronizers of their qualifiers, so each
# direction is bounded by one clk period and hold between the unrelated clocks is not checked.
# The period of clk in ps: 1000 for the released grade, or a faster grade's own from LDC_CLK_PERIOD
if {[info exists ::env(LDC_CLK_PERIOD)]} { set clk_period $::env(LDC_CLK_PERIOD) } else { set clk_period 1000 }
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The SRAM has a typical view only, so it takes twice the derate of the cells, on its arcs and on its setup and
# hold checks, each made 10% harder (the early derate sets the hold check and the late one the setup check).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
