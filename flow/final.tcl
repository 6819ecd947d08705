# Fill and final checks

source flow/load_corners.tcl
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]
file mkdir $build/final

# Fill the rows and tie the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the router's DRC markers
drt::check_drc -output_file $build/final/drc.rpt
set handle [open $build/final/drc.rpt]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "final: $markers router DRC markers"
save_stage final

# Report on extracted wires
extract_routed final
report_clock_latency
report_clock_skew
report_stage final
