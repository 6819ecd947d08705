# Scan chain stitching

source flow/load.tcl
open_stage global
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the synchronizer instances found in the RTL
set handle [open $build/synth/synchronizers.txt]
set synchronizers [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle
proc is_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first "$prefix." $name] == 0} { return 1 }
    }
    return 0
}

# Add the spare cells, whose flops join the chains
source flow/spares.tcl

# Sort the scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { error "scan_stitch: [$inst getName] is clocked by '$clocks', one clock expected" }
    set box [$inst getBBox]
    dict lappend flops [lindex $clocks 0] [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut each clock's flops into vertical strips of equal count, then run down the west half of a strip and up the
# east half, so both ends of a chain sit near the north edge where the scan ports are.
proc order_chains {flops count} {
    set chains {}
    set sorted [lsort -integer -index 1 $flops]
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        lappend chains [lmap flop [concat $down $up] { lindex $flop 0 }]
    }
    return $chains
}
set chains [concat [order_chains [dict get $flops clk] $scan_chains_clk] [order_chains [dict get $flops pclk] $scan_chains_pclk]]

# Connect the chains, with no chain ending on a synchronizer stage
set index 0
file mkdir $build/gpl
set report [open $build/gpl/scan_chains.rpt w]
puts $report "chain clock flops first last"
foreach chain $chains {
    set clock [expr {$index < $scan_chains_clk ? "clk" : "pclk"}]
    set tail [lindex $chain end]
    while {[is_synchronizer $tail]} {
        set chain [linsert [lrange $chain 0 end-1] 0 $tail]
        set tail [lindex $chain end]
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $chain {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Drive the scan output from the last flop in place of its tie
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    $port connect $previous
    puts $report "$index $clock [llength $chain] [lindex $chain 0] [lindex $chain end]"
    puts "scan_stitch: chain $index on $clock, [llength $chain] flops"
    incr index
}
close $report

# Check the scan enable tree that timing-driven placement built
proc walk_tree {net depth} {
    global tree_depth tree_fanout tree_sinks
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set tree_fanout [expr {max($tree_fanout, [llength $loads])}]
    set tree_depth [expr {max($tree_depth, $depth)}]
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { walk_tree [$output getNet] [expr {$depth + 1}] }
            }
        } else {
            incr tree_sinks
        }
    }
}
# Split a tree net that timing-driven placement left above the fanout limit: a copy of its driver, on the same
# input, takes the half of the loads on the far side of their median x, so the polarity and depth stay as built
proc split_tree_net {net} {
    global block
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} { error "scan_stitch: [$net getName] has [llength [$net getITerms]] pins and no driving cell to copy" }
    set source [$driver getInst]
    set input [lindex [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set moved [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
    set name [$source getName]_split
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $moved { lindex $load 1 }]] / [llength $moved])}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $moved { lindex $load 2 }]] / [llength $moved])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [$input getNet] }
    }
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    puts "scan_stitch: split [$net getName] ([llength $loads] loads), $name takes [llength $moved]"
}

proc wide_tree_nets {net} {
    global scan_fanout_limit
    set wide {}
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > $scan_fanout_limit} { lappend wide $net }
    foreach iterm $loads {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { lappend wide {*}[wide_tree_nets [$output getNet]] }
            }
        }
    }
    return $wide
}
foreach net [wide_tree_nets [[$block findBTerm scan_en] getNet]] {
    if {[$net getBTerms] ne ""} { error "scan_stitch: the scan enable port drives [$net getName] beyond the fanout limit" }
    split_tree_net $net
}

set tree_depth 0
set tree_fanout 0
set tree_sinks 0
walk_tree [[$block findBTerm scan_en] getNet] 0
puts "scan_stitch: scan enable reaches $tree_sinks pins through $tree_depth levels, largest fanout $tree_fanout"
if {$tree_fanout > $scan_fanout_limit} { error "scan_stitch: scan enable net with fanout $tree_fanout is unbuffered" }

# Legalize, then check the placement and the constraints
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} { $inst setPlacementStatus FIRM }
}
check_placement -verbose
estimate_parasitics -placement

# Stop on an endpoint without a constraint
with_output_to_variable setup_issues { check_setup -verbose -unconstrained_endpoints -loops -no_clock }
if {[string trim $setup_issues] ne ""} {
    puts $setup_issues
    error "scan_stitch: check_setup found unconstrained or unclocked points"
}
report_worst_slack -max
report_tns
save_stage gpl
