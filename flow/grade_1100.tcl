# The 1.1 GHz grade of the block: what it alone needs, read at the end of flow/settings.tcl

# clk at 1.1 GHz; make gives the period to the constraints in LDC_CLK_PERIOD
set clk_period 909

# The flow times the scan enable at the budget that the test needs (constraints/ldc-1100_flow.sdc).
set flow_sdc {constraints/ldc-1100_flow.sdc}
