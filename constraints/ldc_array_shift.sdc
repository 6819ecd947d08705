# Scan shift mode of the array

# The tester shifts with every scan enable high and every domain held out of reset by test mode.
set_case_analysis 1 [get_ports scan_en_*]
set_case_analysis 1 [get_ports test_mode_*]

# Clocks
create_clock -name clk -period 10000 [get_ports {clk_0 clk_1 clk_2 clk_3}]
create_clock -name pclk -period 10000 [get_ports {pclk_0 pclk_1 pclk_2 pclk_3}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# Ports on clk and pclk
set clk_in [get_ports {s_axis_tdata_*[*] s_axis_tvalid_* s_axis_tuser_* s_axis_tlast_* m_axis_tready_* tbus_in[*]}]
set clk_out [get_ports {s_axis_tready_* m_axis_tdata_*[*] m_axis_tvalid_* m_axis_tuser_* m_axis_tlast_* tbus_out[*]}]
set pclk_in [get_ports {apb_psel_* apb_penable_* apb_pwrite_* apb_paddr_*[*] apb_pwdata_*[*] apb_pstrb_*[*]}]
set pclk_out [get_ports {apb_prdata_*[*] apb_pready_* apb_pslverr_*}]
foreach copy {0 1 2 3} {
  for {set chain 0} {$chain < 14} {incr chain} {
    lappend clk_in [get_ports "scan_in_${copy}\[$chain\]"]
    lappend clk_out [get_ports "scan_out_${copy}\[$chain\]"]
  }
  foreach chain {14 15} {
    lappend pclk_in [get_ports "scan_in_${copy}\[$chain\]"]
    lappend pclk_out [get_ports "scan_out_${copy}\[$chain\]"]
  }
}
set_input_delay {*}$outside -max 4000 $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max 4000 $clk_out
set_output_delay {*}$outside -min 0 $clk_out
set_input_delay {*}$outside_pclk -max 4000 $pclk_in
set_input_delay {*}$outside_pclk -min 0 $pclk_in
set_output_delay {*}$outside_pclk -max 4000 $pclk_out
set_output_delay {*}$outside_pclk -min 0 $pclk_out

# The period of clk in ps: 1000 for the released grade, or a faster grade's own from LDC_CLK_PERIOD
if {[info exists ::env(LDC_CLK_PERIOD)]} { set clk_period $::env(LDC_CLK_PERIOD) } else { set clk_period 1000 }

# Resets
# Each reset port still reaches the first stage of its copy's synchronizer and stays asynchronous to the tester
# clocks, so its delay into the copy is bounded (one functional clk period) and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n_* presetn_*}]
set_false_path -hold -from [get_ports {rst_n_* presetn_*}]
