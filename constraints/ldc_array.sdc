# Paragonite-LDC array timing constraints

# Clocks
# Each copy's clock pin is a port of its own, and the four are one clock from one source.
# The period of clk in ps: 1000 for the released grade, or a faster grade's own from LDC_CLK_PERIOD
if {[info exists ::env(LDC_CLK_PERIOD)]} { set clk_period $::env(LDC_CLK_PERIOD) } else { set clk_period 1000 }
create_clock -name clk -period $clk_period [get_ports {clk_0 clk_1 clk_2 clk_3}]
create_clock -name pclk -period 5000 [get_ports {pclk_0 pclk_1 pclk_2 pclk_3}]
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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# Source streams
set stream_in [get_ports {s_axis_tdata_*[*] s_axis_tvalid_* s_axis_tuser_* s_axis_tlast_*}]
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready_*]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready_*]

# Output streams
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready_*]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready_*]
set stream_out [get_ports {m_axis_tdata_*[*] m_axis_tvalid_* m_axis_tuser_* m_axis_tlast_*}]
set_output_delay {*}$outside -max 500 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Display timing bus
set_input_delay {*}$outside -max 550 [get_ports {tbus_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tbus_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {tbus_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tbus_out[*]}]

# Register files
set apb_in [get_ports {apb_psel_* apb_penable_* apb_pwrite_* apb_paddr_*[*] apb_pwdata_*[*] apb_pstrb_*[*]}]
set apb_out [get_ports {apb_prdata_*[*] apb_pready_* apb_pslverr_*}]
set_input_delay {*}$outside_pclk -max 2000 $apb_in
set_input_delay {*}$outside_pclk -min 0 $apb_in
set_output_delay {*}$outside_pclk -max 2000 $apb_out
set_output_delay {*}$outside_pclk -min 0 $apb_out

# Test ports
set scan_clk_in {}
set scan_clk_out {}
set scan_pclk_in {}
set scan_pclk_out {}
foreach copy {0 1 2 3} {
  for {set chain 0} {$chain < 14} {incr chain} {
    lappend scan_clk_in "scan_in_${copy}\[$chain\]"
    lappend scan_clk_out "scan_out_${copy}\[$chain\]"
  }
  foreach chain {14 15} {
    lappend scan_pclk_in "scan_in_${copy}\[$chain\]"
    lappend scan_pclk_out "scan_out_${copy}\[$chain\]"
  }
}
set_input_delay {*}$outside -max 500 [get_ports $scan_clk_in]
set_input_delay {*}$outside -min 0 [get_ports $scan_clk_in]
set_output_delay {*}$outside -max 500 [get_ports $scan_clk_out]
set_output_delay {*}$outside -min 0 [get_ports $scan_clk_out]
set_input_delay {*}$outside_pclk -max 500 [get_ports $scan_pclk_in]
set_input_delay {*}$outside_pclk -min 0 [get_ports $scan_pclk_in]
set_output_delay {*}$outside_pclk -max 500 [get_ports $scan_pclk_out]
set_output_delay {*}$outside_pclk -min 0 [get_ports $scan_pclk_out]

# The scan enables and test modes reach registers of both clocks.
set test_controls [get_ports {scan_en_* test_mode_*}]
set_input_delay {*}$outside -max 500 $test_controls
set_input_delay {*}$outside -min 0 $test_controls
set_input_delay {*}$outside_pclk -max 500 -add_delay $test_controls
set_input_delay {*}$outside_pclk -min 0 -add_delay $test_controls

# Resets
# Each reset is asynchronous to the clocks and enters only the first stage of a synchronizer inside its copy, so
# only its delay into the copy is bounded (one clk period) and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n_* presetn_*}]
set_false_path -hold -from [get_ports {rst_n_* presetn_*}]
