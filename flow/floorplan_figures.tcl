# Floorplan figures at global route

source flow/load.tcl
open_stage grt 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "figures: die %.3f x %.3f um = %.1f um2, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
    [expr {[um [$die dx]] * [um [$die dy]]}] [um [$core dx]] [um [$core dy]]]

# Read data: every net that an SRAM output drives
set srams {}
set read_nets 0
set read_hpwl 0.0
set read_longest 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend srams $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
        foreach other [$net getITerms] {
            set box [$other getBBox]
            set x [$box xCenter]; set y [$box yCenter]
            set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
            set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
        }
        set hpwl [um [expr {$x1 - $x0 + $y1 - $y0}]]
        set read_hpwl [expr {$read_hpwl + $hpwl}]
        set read_longest [expr {max($read_longest, $hpwl)}]
        incr read_nets
    }
}
puts [format "figures: read data %d nets, half-perimeter %.0f um in all, %.1f um on average, %.1f um longest" \
    $read_nets $read_hpwl [expr {$read_hpwl / max(1, $read_nets)}] $read_longest]

# Columns: the SRAMs that share an x range, with the M6 tracks over them and the nets that span them
set columns {}
foreach inst $srams {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
set tracks [$grid getGridY]
foreach {x boxes} [lsort -integer -stride 2 -index 0 $columns] {
    set cx0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set cy0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set cx1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set cy1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set over 0
    foreach track $tracks { if {$track >= $cy0 && $track <= $cy1} { incr over } }
    set spanning 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set west 0; set east 0; set low 1e12; set high -1e12
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            if {[$box xCenter] < $cx0} { set west 1 } elseif {[$box xCenter] > $cx1} { set east 1 }
            set low [expr {min($low, [$box yCenter])}]; set high [expr {max($high, [$box yCenter])}]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                if {[$box xCenter] < $cx0} { set west 1 } elseif {[$box xCenter] > $cx1} { set east 1 }
                set low [expr {min($low, [$box yCenter])}]; set high [expr {max($high, [$box yCenter])}]
            }
        }
        if {$west && $east && $low <= $cy1} { incr spanning }
    }
    puts [format "figures: column x %.1f to %.1f, y %.1f to %.1f: %d M6 tracks over it, %d nets span it below its top" \
        [um $cx0] [um $cx1] [um $cy0] [um $cy1] $over $spanning]
}
