# Scan shift mode

# The tester shifts with the scan enable high and both domains held out of reset by test mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester also holds both reset pins inactive while it shifts, because test mode holds both domains out of
# reset and a reset pulse would only reach the synchronizers.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate of the cells, on its arcs and on its setup and
# hold checks, each made 10% harder (the early derate sets the hold check and the late one the setup check).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# Ports on clk
set clk_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready tbus_in[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
    scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast tbus_out[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
    scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -max 4000 $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max 4000 $clk_out
set_output_delay {*}$outside -min 0 $clk_out

# Ports on pclk
set pclk_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] scan_in[14] scan_in[15]}]
set pclk_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[14] scan_out[15]}]
set_input_delay {*}$outside_pclk -max 4000 $pclk_in
set_input_delay {*}$outside_pclk -min 0 $pclk_in
set_output_delay {*}$outside_pclk -max 4000 $pclk_out
set_output_delay {*}$outside_pclk -min 0 $pclk_out

# The period of clk in ps: 1000 for the released grade, or a faster grade's own from LDC_CLK_PERIOD
if {[info exists ::env(LDC_CLK_PERIOD)]} { set clk_period $::env(LDC_CLK_PERIOD) } else { set clk_period 1000 }

# Clock domain crossings
# No chain mixes the two clocks, and their capture paths cross only through two-stage synchronizers and the words
# they qualify, so the crossings keep the functional bound of one clk period and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
