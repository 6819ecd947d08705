# Floorplan and scan check
# Usage: tclsh flow/check_floorplan.tcl PLACED.def SYNCHRONIZERS.txt

lassign $argv def_file synchronizer_file
source flow/settings.tcl
set failures 0
proc fail {text} {
    global failures
    puts "check_floorplan: FAIL $text"
    incr failures
}
proc pass {text} { puts "check_floorplan: ok   $text" }

# Read the cell sizes
set sizes {}
foreach lef [concat $cell_lefs [list $sram_lef]] {
    set handle [open $lef]
    set master ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $master [list $width $height]
            set master ""
        }
    }
    close $handle
}

# Read the DEF sections that the checks need
set handle [open $def_file]
set text [read $handle]
close $handle
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
lassign $core core_x0 core_y0 core_x1 core_y1
proc section {name} {
    global text
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text $start]
    if {$start < 0 || $end < 0} { return {} }
    set body [string range $text [string first ";" $text $start]+1 $end]
    set statements {}
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement ne ""} { lappend statements $statement }
    }
    return $statements
}

# Components: name, master, x, y, orientation
set components {}
foreach statement [section COMPONENTS] {
    if {[regexp {^- (\S+) (\S+).*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> name master x y orient]} {
        lappend components [list $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
    } else {
        fail "unplaced component: [lindex $statement 1]"
    }
}

# Utilization at the first placement
set cell_area 0.0
foreach component $components {
    set master [lindex $component 1]
    if {![dict exists $sizes $master]} { fail "no size for $master"; continue }
    lassign [dict get $sizes $master] width height
    set cell_area [expr {$cell_area + $width * $height}]
}
set utilization [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set message [format "utilization %.1f%% of a %.1f x %.1f um core (target %.0f%% +-2)" [expr {100 * $utilization}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $target_utilization}]]
if {abs($utilization - $target_utilization) > 0.02} { fail $message } else { pass $message }
set message [format "outline %.1f x %.1f um, aspect %.2f, core height at least %.0f um" $die_width $die_height \
    [expr {$die_width / $die_height}] $min_core_height]
if {$die_width <= $die_height || $core_y1 - $core_y0 < $min_core_height - 0.01} { fail $message } else { pass $message }
if {[info exists die_area_limit]} {
    set message [format "die area %.1f um2, at most %.1f" [expr {$die_width * $die_height}] $die_area_limit]
    if {$die_width * $die_height > $die_area_limit} { fail $message } else { pass $message }
}

# SRAM columns: MY west of each channel, R0 east of it, flush with the south edge, bank pairs stacked
set sram_size [dict get $sizes $sram_master]
set expected_x [list $core_x0 [expr {$core_x0 + [lindex $sram_size 0] + $sram_channel}] \
    [expr {$core_x1 - $sram_east_inset - 2 * [lindex $sram_size 0] - $sram_channel}] \
    [expr {$core_x1 - $sram_east_inset - [lindex $sram_size 0]}]]
set banks 0
foreach component $components {
    lassign $component name master x y orient
    if {$master ne $sram_master} continue
    incr banks
    if {![regexp {u_bank(\d+)} $name -> bank]} { fail "SRAM $name has no bank index"; continue }
    set column [expr {$bank / 2}]
    set want_orient [expr {$column % 2 == 0 ? "FN" : "N"}]
    set want_y [expr {$core_y0 + ($bank % 2) * ([lindex $sram_size 1] + $sram_stack_gap)}]
    set want_x [lindex $expected_x $column]
    if {$orient ne $want_orient || abs($y - $want_y) > 0.001 || abs($x - $want_x) > 0.06} {
        fail "bank $bank at ($x, $y) $orient, expected ($want_x, $want_y) $want_orient"
    } else {
        pass "bank $bank at ($x, $y) $orient"
    }
    if {abs($x * 1000 - round($x * 1000)) > 1e-6 || abs($y * 1000 - round($y * 1000)) > 1e-6} { fail "bank $bank off the manufacturing grid" }
}
if {$banks != 8} { fail "$banks SRAMs, 8 expected" }

# Keep-out: placement and signal routing blockages, and no cell inside
set keepout [list [expr {$core_x1 - $keepout_size}] [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]
set blocked {}
foreach statement [section BLOCKAGES] {
    if {[regexp {^- (LAYER (\S+)|PLACEMENT).*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $statement -> kind layer x0 y0 x1 y1]} {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }]
        set covers 1
        foreach have $box want $keepout index {0 1 2 3} {
            if {($index < 2 && $have > $want + 0.001) || ($index >= 2 && $have < $want - 0.001)} { set covers 0 }
        }
        if {$covers} { lappend blocked [expr {$layer eq "" ? "placement" : $layer}] }
    }
}
foreach need {placement M1 M2 M3 M4 M5 M6 M7} {
    if {$need ni $blocked} { fail "keep-out has no $need blockage" }
}
set intruders 0
foreach component $components {
    lassign $component name master x y
    lassign [dict get $sizes $master] width height
    if {$x < [lindex $keepout 2] && $x + $width > [lindex $keepout 0] && $y < [lindex $keepout 3] && $y + $height > [lindex $keepout 1]} {
        incr intruders
    }
}
if {$intruders} { fail "$intruders cells in the keep-out" } else { pass "keep-out $keepout_size x $keepout_size um empty and blocked on [join $blocked {, }]" }

# Pins: side per interface, layers, and the timing bus at equal heights
set pins {}
foreach statement [section PINS] {
    if {![regexp {^- (\S+)} $statement -> name]} continue
    if {[string match "*USE POWER*" $statement] || [string match "*USE GROUND*" $statement]} continue
    if {![regexp {LAYER (\S+)} $statement -> layer] || ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $statement -> x y]} {
        fail "pin $name is not placed"
        continue
    }
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set side [expr {$x < 1 ? "west" : $x > $die_width - 1 ? "east" : $y < 1 ? "south" : $y > $die_height - 1 ? "north" : "inside"}]
    dict set pins $name [list $layer $side $x $y]
}
set rules {
    tbus_in*   west  tbus_out*  east  m_axis_*   south  s_axis_*   north  apb_*      north
    scan_*     north test_mode  north clk        north  pclk       north  rst_n      north  presetn north
}
set centre [expr {$die_width / 2}]
set misplaced 0
dict for {name pin} $pins {
    lassign $pin layer side x y
    foreach {pattern want} $rules {
        if {[string match $pattern $name]} break
    }
    if {$side ne $want} { fail "pin $name on the $side edge, expected $want"; incr misplaced }
    if {![regexp {^M([1-7])$} $layer]} { fail "pin $name on $layer, outside M1 to M7"; incr misplaced }
    if {[string match "apb_*" $name] && $x <= $centre} { fail "pin $name west of the centre"; incr misplaced }
    if {[string match "s_axis_*" $name] && $x >= $centre} { fail "pin $name east of the centre"; incr misplaced }
}
if {[dict exists $pins clk] && abs([lindex [dict get $pins clk] 2] - $centre) > 1.0} { fail "clk is not at the centre of the north edge"; incr misplaced }
for {set bit 0} {$bit < 32} {incr bit} {
    set west [dict get $pins "tbus_in\[$bit\]"]
    set east [dict get $pins "tbus_out\[$bit\]"]
    if {[lindex $west 0] ne $pin_layer_tbus || [lindex $east 0] ne $pin_layer_tbus} { fail "tbus bit $bit not on $pin_layer_tbus"; incr misplaced }
    if {abs([lindex $west 3] - [lindex $east 3]) > 0.0005} { fail "tbus bit $bit at heights [lindex $west 3] and [lindex $east 3]"; incr misplaced }
}
if {!$misplaced} { pass "[dict size $pins] signal pins on their sides and layers, timing bus at equal heights on $pin_layer_tbus" }

# Supply straps on M8 and M9, and M8 from edge to edge
set supply_layers {}
set edge_to_edge 0
foreach statement [section SPECIALNETS] {
    foreach {match layer x0 y0 x1 y1} [regexp -all -inline {(M\d) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $statement] {
        if {$layer ni $supply_layers} { lappend supply_layers $layer }
        if {$layer eq "M8" && $x0 == $die_x0 && $x1 == $die_x1} { incr edge_to_edge }
    }
}
if {"M8" ni $supply_layers || "M9" ni $supply_layers} { fail "supply straps on [lsort $supply_layers], M8 and M9 expected" }
if {!$edge_to_edge} { fail "no M8 strap runs from edge to edge" } else { pass "supply straps on [lsort $supply_layers], $edge_to_edge M8 straps edge to edge" }

# Scan chains, traced through the nets from scan_in to scan_out
set driver {}
set readers {}
foreach statement [section NETS] {
    if {![regexp {^- (\S+)} $statement -> net]} continue
    foreach {match cell pin} [regexp -all -inline {\( (\S+) (\S+) \)} $statement] {
        set cell [string map {\\ ""} $cell]
        if {$pin in {QN Y GCLK} || ($cell eq "PIN" && [string match "scan_in*" $pin])} { dict set driver $net [list $cell $pin] }
        if {$pin in {SI CLK A} || ($cell eq "PIN" && [string match "scan_out*" $pin])} { dict lappend readers $net [list $cell $pin] }
        dict lappend pins_of $cell $pin $net
    }
}
proc net_of {cell pin} {
    global pins_of
    if {![dict exists $pins_of $cell]} { return "" }
    foreach {have net} [dict get $pins_of $cell] { if {$have eq $pin} { return $net } }
    return ""
}
# Follow a clock pin back through buffers and clock gates to its port
proc clock_of {cell} {
    global driver
    set net [net_of $cell CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $driver $net]} {
            return [expr {$net in {clk pclk} ? $net : "?"}]
        }
        lassign [dict get $driver $net] source pin
        set net [net_of $source [expr {$pin eq "GCLK" ? "CLK" : "A"}]]
    }
    return "?"
}
set handle [open $synchronizer_file]
set synchronizers [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle
set per_clock [dict create clk 0 pclk 0]
for {set chain 0} {$chain < $scan_chains_clk + $scan_chains_pclk} {incr chain} {
    set net [net_of PIN "scan_in\[$chain\]"]
    set clocks {}
    set length 0
    set last ""
    while {$net ne ""} {
        set next ""
        foreach reader [expr {[dict exists $readers $net] ? [dict get $readers $net] : {}}] {
            lassign $reader cell pin
            if {$pin eq "SI"} { set next $cell }
            if {$cell eq "PIN" && $pin eq "scan_out\[$chain\]"} { set next "" ; set ended 1 }
        }
        if {$next eq ""} break
        incr length
        set last $next
        set clock [clock_of $next]
        if {$clock ni $clocks} { lappend clocks $clock }
        set net [net_of $next QN]
        if {$length > 100000} break
    }
    set reaches_out [expr {[net_of PIN "scan_out\[$chain\]"] eq $net && $net ne ""}]
    if {!$reaches_out || $length == 0} { fail "chain $chain does not run from scan_in to scan_out ($length flops)"; continue }
    if {[llength $clocks] != 1} { fail "chain $chain mixes clocks: $clocks"; continue }
    dict incr per_clock [lindex $clocks 0]
    foreach prefix $synchronizers {
        if {[string first "$prefix." $last] == 0} { fail "chain $chain ends on synchronizer stage $last" }
    }
}
set message "chains per clock: clk [dict get $per_clock clk], pclk [dict get $per_clock pclk] (expected $scan_chains_clk and $scan_chains_pclk)"
if {[dict get $per_clock clk] != $scan_chains_clk || [dict get $per_clock pclk] != $scan_chains_pclk} { fail $message } else { pass $message }

if {$failures} {
    puts "check_floorplan: $failures failures in $def_file"
    exit 1
}
puts "check_floorplan: all checks passed on $def_file"
