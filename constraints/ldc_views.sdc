# Paragonite-LDC constraints for the block's timing views

# The views are functional, so the scan enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Clocks
# The period of clk in ps: 1000 for the released grade, or a faster grade's own from LDC_CLK_PERIOD
if {[info exists ::env(LDC_CLK_PERIOD)]} { set clk_period $::env(LDC_CLK_PERIOD) } else { set clk_period 1000 }
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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
# The clock ports get no driving cell, because the model writer would count its delay (about 25 ps on ASAP7)
# into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# Source stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Output stream
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$outside -max 500 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Display timing bus
set_input_delay {*}$outside -max 550 [get_ports {tbus_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tbus_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {tbus_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tbus_out[*]}]

# Register file
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside_pclk -max 2000 $apb_in
set_input_delay {*}$outside_pclk -min 0 $apb_in
set_output_delay {*}$outside_pclk -max 2000 $apb_out
set_output_delay {*}$outside_pclk -min 0 $apb_out

# Test ports
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 500 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 500 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$outside_pclk -max 500 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$outside_pclk -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$outside_pclk -max 500 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$outside_pclk -min 0 [get_ports {scan_out[14] scan_out[15]}]

# The scan enable and test mode reach registers of both clocks.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 500 $test_controls
set_input_delay {*}$outside -min 0 $test_controls
set_input_delay {*}$outside_pclk -max 500 -add_delay $test_controls
set_input_delay {*}$outside_pclk -min 0 -add_delay $test_controls

# Resets
# Both resets are asynchronous to the clocks and enter only the first stage of a synchronizer in their own domain.
# They are still given the budget of any other input, so the path into that stage is bounded by an ordinary setup
# and hold check that the timing views carry as it is. A bound that ignored clock latency could not be carried by
# a Liberty arc, and the views would then time these pins apart from the block.
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside_pclk -max 500 [get_ports presetn]
set_input_delay {*}$outside_pclk -min 0 [get_ports presetn]

# Clock domain crossings
# The words between clk and pclk are sampled only behind two-stage synchronizers of their qualifiers, so each
# direction is bounded by one clk period and hold between the unrelated clocks is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
