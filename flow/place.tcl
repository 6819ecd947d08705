# Placement with timing repair

source flow/load.tcl
open_stage gpl
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair slew, load and fanout, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

# Report
estimate_parasitics -placement
file mkdir $build/place
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/place/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place/hold.rpt
report_cell_usage > $build/place/cells.rpt
save_stage place
