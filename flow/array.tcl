# Array assembly

source flow/settings.tcl
source flow/change.tcl
set array ldc_array
set array_build $::env(ARRAY_BUILD)
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set copies 4
file mkdir $array_build/final

# Read the block abstract and the array netlist
read_lef $tech_lef
read_lef $view_dir/$view_name.lef
read_verilog $array_build/synth/$array.v
link_design $array
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $top]
set width [$master getWidth]
set height [$master getHeight]
puts "array: $top is [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"

# Size the die to the copies side by side, with no channel, and a narrow band all round for the port stubs
set margin [expr {round($array_port_stub * [$block getDbUnitsPerMicron])}]
set die_width [expr {$copies * $width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
$block setCoreArea [odb::new_Rect $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Place copy 0 at the west edge and the others east of it, all in R0
for {set copy 0} {$copy < $copies} {incr copy} {
    set inst [$block findInst u_ldc$copy]
    $inst setOrient R0
    $inst setOrigin [expr {$margin + $copy * $width}] $margin
    $inst setPlacementStatus FIRM
}

# Sort the block's pins by edge
set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMax] == $height} {
        dict lappend sides north $name
    } elseif {[$box yMin] == 0} {
        dict lappend sides south $name
    } elseif {[$box xMin] == 0} {
        dict lappend sides west $name
    } elseif {[$box xMax] == $width} {
        dict lappend sides east $name
    } else {
        error "array: pin $name of $top is on no edge"
    }
}
dict for {side names} $sides { puts "array: [llength $names] pins on the $side edge of $top" }

# Put a top port on the die edge beside a copy's pin, and join the two by a stub of the pin's layer.
# A wire that lies wholly inside a block pin stops extraction (ODB-0420), so the port stands apart.
proc port_beside_pin {mterm bterm dx dy side} {
    set shift_x [dict get {north 0 south 0 west -1 east 1} $side]
    set shift_y [dict get {north 1 south -1 west 0 east 0} $side]
    set reach $::margin
    foreach mpin [$mterm getMPins] {
        set pin [odb::dbBPin_create $bterm]
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            set xmin [expr {[$box xMin] + $dx}]
            set ymin [expr {[$box yMin] + $dy}]
            set xmax [expr {[$box xMax] + $dx}]
            set ymax [expr {[$box yMax] + $dy}]
            odb::dbBox_create $pin $layer [expr {$xmin + $shift_x * $reach}] [expr {$ymin + $shift_y * $reach}] \
                [expr {$xmax + $shift_x * $reach}] [expr {$ymax + $shift_y * $reach}]

            # draw the stub from the port's centre to the pin's centre
            set x [expr {($xmin + $xmax) / 2}]
            set y [expr {($ymin + $ymax) / 2}]
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create [$bterm getNet]]
            $encoder newPath $layer ROUTED
            $encoder addPoint $x $y
            $encoder addPoint [expr {$x + $shift_x * $reach}] [expr {$y + $shift_y * $reach}]
            $encoder end
        }
        $pin setPlacementStatus FIRM
    }
}

# Make each copy's north and south pins the array's ports, with the copy's suffix
set count 0
for {set copy 0} {$copy < $copies} {incr copy} {
    set offset [expr {$margin + $copy * $width}]
    foreach side {north south} {
        foreach name [dict get $sides $side] {
            regexp {^([^\[]+)(.*)$} $name -> base bit
            set bterm [$block findBTerm ${base}_$copy$bit]
            if {$bterm eq "NULL"} { error "array: no port ${base}_$copy$bit for pin $name of u_ldc$copy" }
            port_beside_pin [$master findMTerm $name] $bterm $offset $margin $side
            incr count
        }
    }
}

# Take the timing bus from copy 0's west edge and copy 3's east edge
foreach {side copy} [list west 0 east [expr {$copies - 1}]] {
    foreach name [dict get $sides $side] {
        port_beside_pin [$master findMTerm $name] [$block findBTerm $name] [expr {$margin + $copy * $width}] \
            $margin $side
        incr count
    }
}
puts "array: $count port pins placed"

# Check that each copy's tbus_out meets the next copy's tbus_in at the shared edge
set faults 0
foreach name [dict get $sides east] {
    regsub {^tbus_out} $name tbus_in partner
    set out_box [[$master findMTerm $name] getBBox]
    set in_box [[$master findMTerm $partner] getBBox]
    set out_layer [[lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0] getTechLayer]
    set in_layer [[lindex [[lindex [[$master findMTerm $partner] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$out_box yMin] != [$in_box yMin] || [$out_box yMax] != [$in_box yMax] || [$out_box xMax] != $width
        || [$in_box xMin] != 0 || [$out_layer getName] ne [$in_layer getName]} {
        puts "array: FAIL $name does not meet $partner across the shared edge"
        incr faults
    }
}
for {set copy 0} {$copy < $copies - 1} {incr copy} {
    foreach name [dict get $sides east] {
        regsub {^tbus_out} $name tbus_in partner
        set driver [[$block findInst u_ldc$copy] findITerm $name]
        set receiver [[$block findInst u_ldc[expr {$copy + 1}]] findITerm $partner]
        if {[$driver getNet] eq "NULL" || [$driver getNet] ne [$receiver getNet]} {
            puts "array: FAIL u_ldc$copy/$name and u_ldc[expr {$copy + 1}]/$partner are on different nets"
            incr faults
        }
    }
}
if {$faults} { error "array: $faults timing bus pins do not abut" }
puts "array: [llength [dict get $sides east]] timing bus pins abut at each of [expr {$copies - 1}] shared edges"

# Lay a wire of the layer's own width along a horizontal pin pair, so that extraction sees the net routed
proc wire_along {net layer xmin ymin xmax ymax} {
    set width [$layer getWidth]
    if {$ymax - $ymin != $width} { error "array: the pins of [$net getName] on [$layer getName] are not one wire wide" }
    set y [expr {($ymin + $ymax) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$xmin + $width / 2}] $y
    $encoder addPoint [expr {$xmax - $width / 2}] $y
    $encoder end
}

# Wire each timing bus net across the shared edge
set wired 0
for {set copy 0} {$copy < $copies - 1} {incr copy} {
    set offset [expr {$margin + ($copy + 1) * $width}]
    foreach name [dict get $sides east] {
        set box [[$master findMTerm $name] getBBox]
        set layer [[lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0] getTechLayer]
        set net [[[$block findInst u_ldc$copy] findITerm $name] getNet]
        wire_along $net $layer [expr {[$box xMin] - $width + $offset}] [expr {[$box yMin] + $margin}] \
            [expr {[$box xMax] - $width + $offset + [$box dx]}] [expr {[$box yMax] + $margin}]
        incr wired
    }
}
puts "array: $wired timing bus nets wired across the shared edges"

# Check that the block's M8 straps run edge to edge, so that abutted copies join their supplies
foreach name {VDD VSS} {
    set straps 0
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M8" && [$box xMin] == 0 && [$box xMax] == $width} { incr straps }
        }
    }
    if {!$straps} { error "array: $top has no $name strap on M8 from edge to edge" }
    puts "array: $name joins across each shared edge on $straps M8 straps"
}

# Join the supplies through the copies' straps, and feed them on M9
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
    set mterm [$master findMTerm $name]
    for {set copy 0} {$copy < $copies} {incr copy} {
        set offset [expr {$margin + $copy * $width}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] + $offset}] \
                    [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $margin}]
                $pin setPlacementStatus FIRM
            }
        }
    }
    puts "array: $name has [llength [$bterm getBPins]] feed pins on M9"
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the layout and its netlist
write_db $array_build/final/$array.odb
write_def $array_build/final/$array.def
write_verilog $array_build/final/$array.v
puts "array: wrote $array_build/final/$array.odb, .def and .v"
