# Detailed route

source flow/load_corners.tcl
set ::clock_tree_built 1
open_stage grt
set_propagated_clock [all_clocks]
set_thread_count $drt_threads
file mkdir $build/drt

# Route on the guides of the global route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
read_guides $build/grt/$top.guide
detailed_route -output_drc $build/drt/drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
save_stage drt

# Report on extracted wires
extract_routed drt
report_clock_latency
report_clock_skew
report_stage drt
