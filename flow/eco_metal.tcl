# Metal-only ECO

source flow/load_corners.tcl
set ::clock_tree_built 1
set base [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build/final/$top.odb"}]
set change $::env(ECO_SCRIPT)

# Write the stage under the ECO's own build folder
# The corners were read from the base build folder above, whose fast copy of the SRAM view serves here too.
set build $::env(ECO_BUILD)
set final $build/final
file mkdir $final
file delete $final/$top.odb
set_thread_count $threads

# Open the base layout with the flow constraints
puts "eco_metal: base $base, change $change"
read_db $base
puts "sdc: reading constraints/ldc.sdc"
read_sdc constraints/ldc.sdc
read_flow_constraints
source $rc_script
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the pins of a net in order, by instance number so that a renamed cell keeps its pins
proc connections {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc pin_names {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Note the name, cell, place and status of every instance by its number
proc placements {block} {
    set result {}
    foreach inst [$block getInsts] {
        dict set result [$inst getId] [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $result
}

# Read the components, the special nets and each net of a DEF
proc def_sections {path} {
    set sections {COMPONENTS "" SPECIALNETS ""}
    set nets {}
    set section ""
    set entry ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(COMPONENTS|SPECIALNETS|NETS) } $line -> name]} {
            set section $name
            continue
        }
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq "NETS"} {
            append entry $line "\n"
            if {[string index [string trimright $line] end] eq ";"} {
                regexp {^\s*-\s+(\S+)} $entry -> name
                dict set nets $name $entry
                set entry ""
            }
        } elseif {$section ne ""} {
            dict append sections $section $line "\n"
        }
    }
    close $handle
    dict set sections NETS $nets
    return $sections
}

# Count the markers of a router DRC report
proc count_markers {path} {
    set handle [open $path]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $markers
}

# Stop without a database, so that make runs the stage again
proc fail {message} {
    file delete $::final/$::top.odb
    puts "eco_metal: FAIL $message"
    exit 1
}

# Note the base netlist, placement and layout
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [connections $net]
}
set placed [placements $block]
write_def $final/base.def
puts "eco_metal: [dict size $before] nets and [dict size $placed] instances in the base"

# Apply the change
# The spare cells and their tie nets are dont_touch, which refuses every reconnection. The flag is lifted for
# the change alone and put back on the same objects afterwards.
set untouchable {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend untouchable $object
    }
}
source $change
source flow/eco_spare_repair.tcl
foreach object $untouchable {
    $object setDoNotTouch 1
}

# Refuse a change to any cell, and note the renamed ones
set moved {}
set renames {}
dict for {id place} [placements $block] {
    set name [lindex $place 0]
    if {![dict exists $placed $id]} {
        lappend moved "$name added"
        continue
    }
    set old [dict get $placed $id]
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
        lappend moved "$name [lrange $old 1 end] -> [lrange $place 1 end]"
    }
    if {[lindex $old 0] ne $name} {
        lappend renames "- [lindex $old 0] " "- $name " "( [lindex $old 0] " "( $name "
    }
    dict unset placed $id
}
foreach place [dict values $placed] {
    lappend moved "[lindex $place 0] removed"
}
if {[llength $moved]} {
    puts [join [lrange $moved 0 19] "\n"]
    fail "the change adds, removes, moves or resizes [llength $moved] instances"
}
puts "eco_metal: every instance keeps its cell and place, [expr {[llength $renames] / 4}] renamed"

# List the changed nets
set changed {}
set routable 0
set report [open $final/changed_nets.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    set pins [connections $net]
    if {![dict exists $before $name]} {
        set status new
    } elseif {[dict get $before $name] ne $pins} {
        set status changed
    } else {
        dict unset before $name
        continue
    }
    dict unset before $name
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        close $report
        fail "the change reconnects the supply net $name"
    }
    dict set changed $name $net
    if {[llength $pins] >= 2} { incr routable }
    puts $report "$name $status [llength $pins] pins: [pin_names $net]"
}
set removed [dict keys $before]
foreach name $removed {
    puts $report "$name removed"
}
if {$routable == 0} {
    close $report
    fail "the change reconnects no net"
}
puts "eco_metal: [dict size $changed] changed nets ($routable with two pins or more), [llength $removed] removed"

# Release the neighbours named in ECO_RELEASE
# A held neighbour can leave the router no room at a spare cell's pins. Each net named here is rerouted with the
# changed nets and left out of the comparison with the base, so name only those that the route's markers show.
set released 0
if {[info exists ::env(ECO_RELEASE)]} {
    foreach name [regexp -all -inline {\S+} $::env(ECO_RELEASE)] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed $name]} {
            close $report
            fail "ECO_RELEASE names $name, which is no unchanged signal net"
        }
        dict set changed $name $net
        incr released
        puts $report "$name released [llength [connections $net]] pins: [pin_names $net]"
    }
}
close $report
puts "eco_metal: $released neighbours released, every net to route listed in $final/changed_nets.txt"

# Take the wires off the changed nets
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Hold every other signal net as a special net
# The router rips up and moves routed neighbours, fixed wires and dont_touch nets alike, but reads a special
# net's wire as fixed. Copies of the held wires as special wires are not needed, and would double every via,
# which the router's closing check then reports as cut shorts.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    $net setSpecial
    lappend held $net
}
puts "eco_metal: [llength $held] nets held"

# Route the changed nets
# ECO_LAYERS moves them to other layers (for example M3-M7) where a route breaks the antenna rule.
set layers "$min_signal_layer-$max_signal_layer"
if {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne ""} { set layers $::env(ECO_LAYERS) }
puts "eco_metal: routing the changed nets on $layers"
set_routing_layers -signal $layers -clock $clock_min_layer-$max_signal_layer
global_route -congestion_report_file $final/eco_congestion.rpt -verbose
detailed_route -output_drc $final/eco_drc.rpt -verbose 1

# Clear the flag of the held nets
foreach net $held {
    $net clearSpecial
}

# Count the rerouted nets and the router's markers
set rerouted 0
set unrouted {}
set longest 0
set longest_name ""
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [connections $net]] >= 2} { lappend unrouted $name }
        continue
    }
    incr rerouted
    set length [$wire getLength]
    if {$length > $longest} {
        set longest $length
        set longest_name $name
    }
}
set route_markers [count_markers $final/eco_drc.rpt]
puts [format "eco_metal: %d of %d changed and released nets rerouted, longest %s (%.2f um), %d router DRC markers" \
    $rerouted [dict size $changed] $longest_name [expr {double($longest) / $dbu}] $route_markers]
if {[llength $unrouted]} {
    fail "[llength $unrouted] changed nets have no wire: [lrange $unrouted 0 19]"
}

# Save the stage
save_stage final

# Compare the layout with the base outside the changed nets, with the base's cells under their new names
set old [def_sections $final/base.def]
set new [def_sections $final/$top.def]
set differences {}
if {[string map $renames [dict get $old SPECIALNETS]] ne [dict get $new SPECIALNETS]} { lappend differences SPECIALNETS }

# Sort the components before comparing them, because the DEF lists them in name order
set old_components [lsort [split [string map $renames [dict get $old COMPONENTS]] "\n"]]
if {$old_components ne [lsort [split [dict get $new COMPONENTS] "\n"]]} { lappend differences COMPONENTS }
set new_nets [dict get $new NETS]
set compared 0
dict for {name entry} [dict get $old NETS] {
    if {[dict exists $changed $name] || $name in $removed} continue
    incr compared
    if {[llength $renames]} { set entry [string map $renames $entry] }
    if {![dict exists $new_nets $name] || [dict get $new_nets $name] ne $entry} { lappend differences $name }
}
puts "eco_metal: $compared held nets compared with the base, [llength $differences] differ"
if {[llength $differences]} {
    set handle [open $final/held_differences.txt w]
    puts $handle [join $differences "\n"]
    close $handle
    fail "the layout outside the changed nets differs from the base in [llength $differences] places,\
        listed in $final/held_differences.txt"
}
file delete $final/base.def

# Check the whole layout
drt::check_drc -output_file $final/drc.rpt
set markers [count_markers $final/drc.rpt]
set antennas [check_antennas -report_file $final/antenna.rpt]
puts "eco_metal: $markers router DRC markers, $antennas antenna violations on the whole layout"
if {$route_markers > 0 || $markers > 0} {
    fail "the route left $route_markers DRC markers and the layout has $markers, listed in $final/eco_drc.rpt\
        and $final/drc.rpt. Where a held neighbour hems in a changed net, name it in ECO_RELEASE."
}
if {$antennas > 0} {
    fail "$antennas nets break the antenna rule: route them on other layers with ECO_LAYERS, since the ECO adds no diode"
}

# Report on extracted wires
extract_routed final
report_clock_latency
report_clock_skew
report_stage final
