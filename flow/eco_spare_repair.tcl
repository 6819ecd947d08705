# Spare buffer repair

# The placement estimate is a little more pessimistic than the routed wires, and the targets keep a margin
# under the library's 320 ps slew limit on top of that.
set repair_slew 250.0
set repair_critical_slew 150.0
set repair_rounds 15
set repair_radius 35.0
set repair_near 15.0
set repair_reach 50.0
# Nets over eco_far_slew when no spare is left within reach take one from farther away, since a buffer one
# cluster row off still cuts the wire that sets their slew. There a free NAND2 or NOR2 with its inputs joined
# may also serve as an inverter of a pair. Only nets with this much setup slack go so far, because a far
# buffer lengthens the path through it.
set repair_far_reach 100.0
set repair_far_slew $eco_far_slew
set repair_far_slack 150.0
# A BUFx2 counts as this much farther than a BUFx4, and an inverter pair as farther still
set repair_penalty {BUFx4 0.0 BUFx2 10.0 pair 20.0}

set_wire_rc -signal -layer M3
set_wire_rc -clock -layer $clock_wire_layer

# Locate an instance in um
proc repair_place {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc repair_distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Tell a pin on a spare cluster's tie net
proc repair_tied {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [regexp {^spare_c\d+_tie_\d+$} [$net getName]]}]
}

# Collect the free spare buffers, inverters, and NAND2 and NOR2 gates for the far rounds
set repair_free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([A-Za-z0-9]+)_\d+$} [$inst getName] -> cluster cell]} continue
    if {$cell ni {BUFx4 BUFx2 INVx2 INVx1 NAND2x1 NOR2x1}} continue
    set free [expr {[[$inst findITerm Y] getNet] eq "NULL"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![repair_tied $iterm]} { set free 0 }
    }
    if {$free} {
        dict set repair_free [$inst getName] [list $cell [repair_place $inst] $inst]
    }
}
set repair_free_before {}
dict for {name spare} $repair_free {
    dict incr repair_free_before [lindex $spare 0]
}
puts "eco_spare_repair: [dict size $repair_free] free spare buffers and inverters"

# List the signal nets that the change touched
proc repair_changed_nets {block before} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {[regexp {^spare_c\d+_tie_\d+$} $name]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [connections $net]} continue
        lappend nets $net
    }
    return $nets
}

# Find the output and the inputs on a net
proc repair_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc repair_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Find the worst pin slew of a net and the setup slack at its driver
proc repair_measure {net driver} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
    if {![string is double -strict $slack]} { set slack 1e30 }
    return [list $worst $slack]
}

# Skip a net whose driving gate already receives a slow edge, since the repair upstream will change it
proc repair_input_slew {inst} {
    set worst 0.0
    if {[string match *DF* [[$inst getMaster] getName]]} { return $worst }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Find the centre of a group of pins
proc repair_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [repair_place [$iterm getInst]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Step from a point toward another by at most a given length
proc repair_toward {from to length} {
    set span [repair_distance $from $to]
    set step [expr {$span > $length ? $length / $span : 1.0}]
    return [list [expr {[lindex $from 0] + $step * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $step * ([lindex $to 1] - [lindex $from 1])}]]
}

# Take the free spare buffer, or pair of inverters, that is nearest to a point
# A pair starts at the inverter nearest to the point and ends at the INVx2, or else INVx1, nearest to that one.
proc repair_take_buffer {point reach} {
    upvar 1 repair_free free repair_penalty penalty repair_reach near_reach
    set best ""
    set inverters {}
    foreach name [lsort [dict keys $free]] {
        lassign [dict get $free $name] cell place
        set cost [repair_distance $place $point]
        if {[string match INV* $cell]} {
            lappend inverters [list $cost $name]
            continue
        }
        if {$cell in {NAND2x1 NOR2x1}} {
            if {$reach > $near_reach} { lappend inverters [list [expr {$cost + 10.0}] $name] }
            continue
        }
        if {$cost > $reach} continue
        set cost [expr {$cost + [dict get $penalty $cell]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $name] }
    }
    if {[llength $inverters] >= 2} {
        set first [lindex [lsort -real -index 0 $inverters] 0 1]
        set first_place [lindex [dict get $free $first] 1]
        set second ""
        foreach name [lsort [dict keys $free]] {
            lassign [dict get $free $name] cell place
            if {$name eq $first || ![string match INV* $cell] && ($cell ni {NAND2x1 NOR2x1} || $reach <= $near_reach)} continue
            set cost [expr {[repair_distance $place $first_place] + [dict get {INVx2 0.0 INVx1 10.0 NAND2x1 20.0 NOR2x1 20.0} $cell]}]
            if {$second eq "" || $cost < [lindex $second 0]} { set second [list $cost $name] }
        }
        set distance [expr {[repair_distance $first_place $point] + [lindex $second 0]}]
        set cost [expr {$distance + [dict get $penalty pair]}]
        if {$distance <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $first [lindex $second 1]]
        }
    }
    if {$best eq ""} { return "" }
    set chain {}
    foreach name [lrange $best 1 end] {
        lappend chain [list $name {*}[dict get $free $name]]
        dict unset free $name
    }
    return $chain
}

# Repair round by round on the placement estimate
set repair_used {}
set repair_drivers {}
set repair_stuck {}
set repair_count 0
set reach $repair_reach
for {set round 1} {$round <= $repair_rounds} {incr round} {
    estimate_parasitics -placement

    # Pick the nets over the slew target, or over the tighter one on a failing setup path
    set targets {}
    foreach net [repair_changed_nets $block $before] {
        set driver [repair_driver $net]
        if {$driver eq "" || ![llength [repair_loads $net]]} continue
        lassign [repair_measure $net $driver] slew slack
        if {[repair_input_slew [$driver getInst]] > $repair_slew} continue
        if {$reach > $repair_reach && ($slew <= $repair_far_slew || $slack < $repair_far_slack)} continue
        if {$slew > $repair_slew || $slack < 0.0 && $slew > $repair_critical_slew} {
            lappend targets [list $slew $slack [$net getName] $net $driver]
        }
    }
    set targets [lsort -real -decreasing -index 0 [lsort -index 2 $targets]]
    puts "eco_spare_repair: round $round, [llength $targets] nets to split"
    if {![llength $targets]} break

    set inserted 0
    foreach target $targets {
        lassign $target slew slack name net driver
        set origin [repair_place [$driver getInst]]

        # A gate or flop hands its far loads to a buffer at its side. A buffer that is still over the target
        # hands the loads around its farthest one to another buffer halfway to them, because the wire's own
        # resistance sets the slew of a long net whatever drives it.
        set loads {}
        foreach iterm [repair_loads $net] {
            lappend loads [list [repair_distance $origin [repair_place [$iterm getInst]]] \
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
        set loads [lsort -real -decreasing -index 0 [lsort -index 1 $loads]]
        set group {}
        set buffered [expr {[string match BUF* [[[$driver getInst] getMaster] getName]] ||
            [[$driver getInst] getName] in $repair_drivers}]
        if {$buffered} {
            set far [repair_place [[lindex $loads 0 2] getInst]]
            foreach load $loads {
                if {[repair_distance [repair_place [[lindex $load 2] getInst]] $far] <= $repair_radius} {
                    lappend group [lindex $load 2]
                }
            }
            set point [repair_centre $group]
            set point [repair_toward $origin $point [expr {[repair_distance $origin $point] / 2.0}]]
        } else {
            foreach load $loads {
                if {[lindex $load 0] > $repair_near} { lappend group [lindex $load 2] }
            }
            if {![llength $group]} continue
            set point [repair_toward $origin [repair_centre $group] $repair_near]
        }

        # Take the nearest spare, and leave the net as it is when none is within reach
        set spare [repair_take_buffer $point $reach]
        if {$spare eq ""} {
            if {"$name $reach" ni $repair_stuck} {
                puts [format "eco_spare_repair:   %-28s %6.1f ps, no free spare buffer within %.0f um" $name $slew $reach]
                lappend repair_stuck "$name $reach"
            }
            continue
        }

        # Connect the buffer or the pair, then move the group onto its output
        incr repair_count
        incr inserted
        set input $net
        set stage 0
        foreach link $spare {
            lassign $link spare_name cell place inst
            set suffix [expr {[incr stage] < [llength $spare] ? "_n" : ""}]
            set output [odb::dbNet_create $block eco_buffer_$repair_count$suffix]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm disconnect
                $iterm connect $input
            }
            [$inst findITerm Y] connect $output
            $inst setDoNotTouch $kept
            set input $output
            lappend repair_drivers $spare_name
            dict incr repair_used $cell
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        puts [format "eco_spare_repair:   %-28s %6.1f ps %8.1f ps slack, %d of %d loads to %s (%.1f, %.1f) on %s" \
            $name $slew [expr {$slack > 1e20 ? 0.0 : $slack}] [llength $group] [llength $loads] \
            [join [lmap link $spare { lindex $link 0 }] +] {*}$place [$output getName]]
    }
    if {!$inserted && $reach < $repair_far_reach} {
        set reach $repair_far_reach
        puts "eco_spare_repair: nets over $repair_far_slew ps may now take a spare within $reach um"
        continue
    }
    if {!$inserted} break
}
if {[llength $targets]} {
    puts "eco_spare_repair: WARNING [llength $targets] nets left over the targets: [lmap target $targets { lindex $target 2 }]"
}

# Report the buffers used
puts [format "eco_spare_repair: %-12s %5s %5s" kind used left]
foreach cell [lsort [dict keys $repair_free_before]] {
    set count [expr {[dict exists $repair_used $cell] ? [dict get $repair_used $cell] : 0}]
    puts [format "eco_spare_repair: %-12s %5d %5d" $cell $count [expr {[dict get $repair_free_before $cell] - $count}]]
}
puts [format "eco_spare_repair: estimated worst slack on placement wires %.1f ps setup, %.1f ps hold" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
