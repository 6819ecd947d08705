# Global placement

source flow/load.tcl
open_stage pdn

# Place timing-driven at the flow's density
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage global
