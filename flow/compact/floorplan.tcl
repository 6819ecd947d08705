# Compact derivative floorplan

source flow/load.tcl
open_stage synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the synthesized area
set cell_area 0.0
set flop_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set twin [lsearch -exact $scan_swap [$master getName]]
    if {$twin >= 0 && $twin % 2 == 0} {
        set scan_master [[ord::get_db] findMaster [lindex $scan_swap [expr {$twin + 1}]]]
        set flop_area [expr {$flop_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
    }
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set tap [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]

# Fold in the scan flops, taps, end caps and spare cells. The SRAM stack sets the core's height, and the width
# takes the rest of the area at the target utilization.
set core_height [expr {ceil($min_core_height / $row_height) * $row_height}]
set placed_area [expr {$cell_area + $flop_area + $sram_area + $spare_area_estimate}]
set core_width [expr {$placed_area / $target_utilization / $core_height}]
set taps [expr {int($core_height / $row_height) * (6 + int($core_width / (2 * $tap_distance)))}]
set placed_area [expr {$placed_area + $taps * $tap_area}]
set core_width [expr {ceil($placed_area / $target_utilization / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %s arrangement; cells %.1f um2, scan flops add %.1f, spares %.1f, about %d taps of %.3f, SRAMs %.1f" \
    $sram_arrangement $cell_area $flop_area $spare_area_estimate $taps $tap_area $sram_area]
puts [format "floorplan: core %.3f x %.3f um (aspect %.2f), die %.3f x %.3f um = %.1f um2, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
if {$die_width * $die_height > $die_area_limit} {
    error [format "floorplan: the die takes %.1f um2, over the limit of %.1f" [expr {$die_width * $die_height}] $die_area_limit]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make the routing tracks
foreach layer {M1 M3 M4 M5 M6 M7 M8 M9} { make_tracks $layer }
# M2 has seven tracks in each 0.27 um row, at the cells' pin positions, so its tracks are laid offset by offset.
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}

# Place the SRAM columns
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set column_x [list \
    $core_x0 \
    [expr {$core_x0 + $sram_width + $sram_channel}] \
    [expr {$core_x1 - $sram_east_inset - 2 * $sram_width - $sram_channel}] \
    [expr {$core_x1 - $sram_east_inset - $sram_width}]]
set banks [lsort -integer -index 0 [lmap inst $srams {
    if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} { error "floorplan: no bank index in [$inst getName]" }
    list $bank $inst
}]]
if {[llength $banks] != 8} { error "floorplan: [llength $banks] SRAMs found, 8 expected" }
foreach entry $banks {
    lassign $entry bank inst
    set column [expr {$bank / 2}]
    # Pins are on the macro's west edge, so the columns west of each channel are mirrored to face it.
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    set x [expr {round([lindex $column_x $column] * $dbu) / double($dbu)}]
    set y [expr {$core_y0 + ($bank % 2) * ($sram_height + $sram_stack_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: bank %d at (%.3f, %.3f) %s" $bank $x $y $orient]
}

# Keep the process monitor corner free
set keepout [list [expr {$core_x1 - $keepout_size}] [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Tie every supply pin to the block's nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Cut the rows around the SRAMs and the keep-out, then place the taps
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_height $min_row_beside_macro
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keep_x0 || [$box yMin] >= $keep_y1 || [$box yMax] <= $keep_y0} continue
    set sites [expr {($keep_x0 - [$box xMin]) / [$site_master getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site_master getWidth]
    }
}
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_height $min_row_beside_macro
global_connect

# Place the pins
proc place_edge_pins {names layer side along pitch} {
    global die_width die_height block dbu
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set position $along
    foreach name $names {
        # Snap the pin to the nearest track of its layer
        set index [lsearch -sorted -integer -bisect $tracks [expr {round($position * $dbu)}]]
        set position [expr {double([lindex $tracks [expr {max($index, 0)}]]) / $dbu}]
        switch $side {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
proc bus {name width} {
    set names {}
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} { lappend names "$name\[$index\]" }
    return $names
}

# Timing bus on M6 at the same heights on both edges, around mid-height
set tbus_pitch 0.512
set tbus_start [expr {$die_height / 2 - 16 * $tbus_pitch}]
place_edge_pins [bus tbus_in 32] $pin_layer_tbus west $tbus_start $tbus_pitch
place_edge_pins [bus tbus_out 32] $pin_layer_tbus east $tbus_start $tbus_pitch

# North edge: source stream and test ports west of clk, pclk and the register file east of it
set north_pitch 0.576
set west_group [concat [bus s_axis_tdata 32] s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast \
    rst_n scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set east_group [concat pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_pstrb 4] [bus apb_prdata 32] apb_pready apb_pslverr]
set centre [expr {$die_width / 2}]
place_edge_pins $west_group $pin_layer_vertical north [expr {$centre - [llength $west_group] * $north_pitch}] $north_pitch
place_edge_pins clk $pin_layer_vertical north $centre $north_pitch
place_edge_pins $east_group $pin_layer_vertical north [expr {$centre + $north_pitch}] $north_pitch

# South edge: output stream in the middle of the centre logic
set south_group [concat [bus m_axis_tdata 32] m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast]
place_edge_pins $south_group $pin_layer_vertical south [expr {$centre - [llength $south_group] * $north_pitch / 2}] $north_pitch

set_routing_layers -signal $min_signal_layer-$max_signal_layer
save_stage floorplan
