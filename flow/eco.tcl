# Routed timing repair

source flow/load_corners.tcl
set ::clock_tree_built 1
open_stage drt
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
file mkdir $build/eco

# Time the routed wires with the extraction of the detailed route
# Extracting again here would drop the router's patches from a database that is saved unchanged.
read_spef $build/drt/$top.spef

# Find what is left to repair
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $loads]

set clean [expr {$setup >= 0 && $hold >= $eco_hold_target && $slews == 0 && $loads == 0}]
if {$clean} {
    puts "eco: nothing to repair"
} else {
    set block [ord::get_db_block]

    # Note each cell's master and place before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Repair on the routed database
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $cts_hold_margin

    # Legalize the new and resized cells alone
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Take the wires off every net whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -verbose 1
}
save_stage eco

# Report on extracted wires
if {!$clean} { extract_routed eco }
report_stage eco
