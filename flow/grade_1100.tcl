# The 1.1 GHz grade of the block: what it alone needs, read at the end of flow/settings.tcl

# clk at 1.1 GHz; make gives the period to the constraints in LDC_CLK_PERIOD
set clk_period 909

# The flow times the scan enable at the budget that the test needs (constraints/ldc-1100_flow.sdc).
set flow_sdc {constraints/ldc-1100_flow.sdc}

# The lens-circle mask's repair at this grade reaches for far spares from 280 ps: from 300 ps, one staged RHO_MAX
# net got an inverter pair of gates far off and its crossing into the slots missed its 909 ps bound by 97 ps,
# and with far spares for buffers alone that net kept 377 ps of slew (runs/022).
set eco_far_slew 280.0
