# Clock tree

source flow/load_corners.tcl
open_stage place
set block [ord::get_db_block]
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs
detailed_placement

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own, which arrives well before the registers, so the SRAM
# clock pins are left out of the tree and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock net"

# Build the trees of clk and pclk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters

# Find the tree's leaf nets that reach registers, below a net and through buffers only
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[$master isBlock] || [string match ICG* $name]} continue
            if {[string match BUF* $name]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            } elseif {[$master isSequential]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

# Give each SRAM its own buffer beside its clock pin
# The buffer is fed from the net above a register leaf, at the same depth as a leaf buffer. The channel
# registers are behind clock gates, so the nearest ungated leaf can be 40 to 100 um away.
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_pins {
    lassign $entry pin root
    set box [$pin getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    set best ""
    foreach net [register_leaves $root] {
        set leaf [[$net getFirstOutput] getInst]
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register leaf below [$root getName]" }
    set parent [[$best findITerm A] getNet]
    $pin connect $parent
    set sram [[$pin getInst] getName]
    set inst [$pin getInst]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [expr {double($pin_x) / $dbu + $side * $sram_clock_offset}]
    set y [expr {double($pin_y) / $dbu}]
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [get_pins $sram/$sram_clock_pin] \
        -location [list $x $y] -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "cts: %s fed from %s, driver %.1f um away" $sram [$parent getName] \
        [expr {double($best_distance) / $dbu}]]
}

# Read the constraints again, so that port budgets count from the built tree
# The pclk delays on the test controls are cleared first, because the clk delays would replace them with a
# warning.
set ::clock_tree_built 1
unset_input_delay -clock pclk [get_ports {scan_en test_mode}]
puts "sdc: reading constraints/ldc.sdc after the tree"
read_sdc constraints/ldc.sdc
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
file mkdir $build/cts
report_clock_latency
report_clock_skew
report_stage cts
save_stage cts
