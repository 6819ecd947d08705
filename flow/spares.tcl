# Spare cells

# Sourced by flow/scan_stitch.tcl on the global placement, ahead of the scan chains, so that the spare flops
# join a chain and the clock trees. Clusters stand on a lattice over the standard-cell area: each gap between
# SRAM columns and the strip above them is cut into equal cells no wider than spare_pitch, with a cluster at
# the centre of each. The legalizer then settles the cells, and they are fixed from then on.

set spare_core [$block getCoreArea]
set spare_x0 [expr {double([$spare_core xMin]) / $dbu}]
set spare_y0 [expr {double([$spare_core yMin]) / $dbu}]
set spare_x1 [expr {double([$spare_core xMax]) / $dbu}]
set spare_y1 [expr {double([$spare_core yMax]) / $dbu}]

# Find the SRAM columns
set spare_columns {}
set spare_macro_top $spare_y0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spare_columns [list [expr {double([$box xMin]) / $dbu - $sram_halo}] [expr {double([$box xMax]) / $dbu + $sram_halo}]]
    set spare_macro_top [expr {max($spare_macro_top, double([$box yMax]) / $dbu + $sram_halo)}]
}
set spare_columns [lsort -real -index 0 -unique $spare_columns]

# Cut each free rectangle into a lattice of equal cells
proc spare_lattice {x0 y0 x1 y1 pitch} {
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $points
}

# Gaps between the SRAM columns, below the macros' top, then the strip above them
set spare_points {}
set previous_edge $spare_x0
foreach column [concat $spare_columns [list [list $spare_x1 $spare_x1]]] {
    lassign $column west east
    if {$west - $previous_edge >= $spare_min_gap} {
        lappend spare_points {*}[spare_lattice $previous_edge $spare_y0 $west $spare_macro_top $spare_pitch]
    }
    set previous_edge [expr {max($previous_edge, $east)}]
}
if {$spare_y1 - $spare_macro_top >= $spare_min_gap} {
    lappend spare_points {*}[spare_lattice $spare_x0 $spare_macro_top $spare_x1 $spare_y1 $spare_pitch]
}

# Slide a point that falls into the northeast keep-out west, out of it
set keepout_west [expr {$spare_x1 - $keepout_size - $spare_keepout_margin}]
set keepout_south [expr {$spare_y1 - $keepout_size - $spare_keepout_margin}]
set spare_points [lmap point $spare_points {
    lassign $point x y
    if {$x > $keepout_west && $y > $keepout_south} { set x $keepout_west }
    list $x $y
}]

# Number the clusters from the southwest, row by row
set spare_points [lsort -real -index 0 $spare_points]
set spare_points [lsort -real -index 1 $spare_points]

# Give the clusters nearest the staging registers both clocks
set staged_x 0.0
set staged_y 0.0
set staged_count 0
foreach inst [$block getInsts] {
    if {![string match $spare_register_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set staged_x [expr {$staged_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set staged_y [expr {$staged_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr staged_count
}
if {$staged_count == 0} { error "spares: no instance matches $spare_register_pattern" }
set staged_x [expr {$staged_x / $staged_count}]
set staged_y [expr {$staged_y / $staged_count}]
set by_distance {}
set index 0
foreach point $spare_points {
    lassign $point x y
    lappend by_distance [list $index [expr {hypot($x - $staged_x, $y - $staged_y)}]]
    incr index
}
set register_clusters [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_register_clusters - 1}]] { lindex $entry 0 }]
set buffer_clusters [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_buffer_clusters - 1}]] { lindex $entry 0 }]
if {[llength $buffer_clusters]} {
    puts "spares: clusters [join [lsort -integer $buffer_clusters] {, }] add $spare_buffer_gates"
}
puts [format "spares: %d clusters, staging registers centred at (%.1f, %.1f), clusters %s hold pclk flops" \
    [llength $spare_points] $staged_x $staged_y [join [lsort -integer $register_clusters] ", "]]

# Find a scan enable net near a point: the one of the nearest scan flop of the same clock
set scan_enable_sinks {}
foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    lappend scan_enable_sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $net]
}
proc nearest_scan_enable {x y} {
    set best ""
    set best_distance 1e9
    foreach sink $::scan_enable_sinks {
        lassign $sink sink_x sink_y net
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Create the cells of one cluster, in rows around its point
set spare_site [[lindex [$block getRows] 0] getSite]
set site_width [$spare_site getWidth]
set row_height [$spare_site getHeight]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set spare_count 0
set cluster 0
foreach point $spare_points {
    lassign $point x y
    set prefix [format "spare_c%02d" $cluster]
    set cells {}
    if {$cluster in $register_clusters} {
        dict for {clock count} $spare_register_flops { lappend cells [list $spare_flop $clock $count] }
    } else {
        lappend cells [list $spare_flop clk $spare_flops]
    }
    set gates [dict create {*}$spare_gates]
    if {$cluster in $buffer_clusters} {
        foreach {kind count} $spare_buffer_gates { dict incr gates $kind $count }
    }
    dict for {kind count} $gates { lappend cells [list $kind "" $count] }

    # Lay the cells left to right, spare_row_width wide, rows upward from below the point
    set instances {}
    set origin_x [expr {round(($x - $spare_row_width / 2) * $dbu)}]
    set cursor_x $origin_x
    set cursor_y [expr {round(($y - 1.5 * $row_height / $dbu) * $dbu)}]
    foreach entry $cells {
        lassign $entry kind clock count
        for {set number 0} {$number < $count} {incr number} {
            set name [expr {$clock eq "" ? "${prefix}_${kind}_$number" : "${prefix}_${kind}_${clock}_$number"}]
            set master [[ord::get_db] findMaster $kind$spare_flavour]
            if {$master eq "NULL"} { error "spares: no cell $kind$spare_flavour" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $cursor_x $cursor_y
            $inst setPlacementStatus PLACED
            lappend instances [list $inst $clock]
            set cursor_x [expr {$cursor_x + [$master getWidth] + $site_width}]
            if {$cursor_x - $origin_x > $spare_row_width * $dbu} {
                set cursor_x $origin_x
                set cursor_y [expr {$cursor_y + $row_height}]
            }
        }
    }

    # Tie every data input low, a tie cell for each spare_tie_fanout inputs; flops keep SI, SE and CLK free
    set tie_inputs {}
    foreach entry $instances {
        lassign $entry inst clock
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$clock ne ""} {
                switch $pin {
                    CLK { $iterm connect [dict get $clock_nets $clock] }
                    SE  { $iterm connect [nearest_scan_enable $x $y] }
                    SI  { }
                    default { lappend tie_inputs $iterm }
                }
            } else {
                lappend tie_inputs $iterm
            }
        }
    }
    set ties [expr {int(ceil(double([llength $tie_inputs]) / $spare_tie_fanout))}]
    set tie_master [[ord::get_db] findMaster $spare_tie$spare_flavour]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master "${prefix}_${spare_tie}_$tie"]
        $inst setLocation $cursor_x $cursor_y
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + [$tie_master getWidth] + $site_width}]
        set net [odb::dbNet_create $block "${prefix}_tie_$tie"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $tie_inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend instances [list $inst ""]
    }
    incr spare_count [llength $instances]
    incr cluster
}
global_connect
puts "spares: $spare_count cells in $cluster clusters"

# Keep the spare gates and ties as they are; the flops stay free for the tree builder, which refuses a
# dont_touch sink, and are fixed after legalization instead
set_dont_touch [get_cells -filter "ref_name !~ SDFH*" spare_*]
