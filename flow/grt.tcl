# Global route

source flow/load_corners.tcl
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build/grt

# Lay the M4 tracks through the SRAM pins
# The floorplan's M4 tracks take the technology LEF's offset, which misses the SRAM pins by 9 nm, and the router
# then finds no access to them.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set dbu [$block getDbUnitsPerMicron]
set pitch [$m4 getPitch]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set offset [expr {[[[$inst findITerm $sram_clock_pin] getBBox] yCenter] % $pitch}]
    break
}
odb::dbTrackGrid_destroy [$block findTrackGrid $m4]
make_tracks M4 -y_offset [expr {double($offset) / $dbu}] -y_pitch [expr {double($pitch) / $dbu}]
puts [format "grt: M4 tracks at %.3f um offset, %.3f um pitch" [expr {double($offset) / $dbu}] [expr {double($pitch) / $dbu}]]

# Route signals and clocks on M2 to M7, with M2 kept lighter for pin access
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $grt_adjustment
set_global_routing_layer_adjustment $min_signal_layer $grt_adjustment_m2
global_route -congestion_report_file $build/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $grt_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_repair.rpt
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_clock_latency
report_clock_skew
report_stage grt
write_guides $build/grt/$top.guide
save_stage grt
