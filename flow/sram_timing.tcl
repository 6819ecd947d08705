# SRAM pin timing

source flow/load_corners.tcl
set stage [expr {[info exists ::env(SRAM_STAGE)] ? $::env(SRAM_STAGE) : "final"}]
open_stage $stage
read_spef $build/$stage/$top.spef
set_propagated_clock [all_clocks]

# Collect the SRAMs' data, address and control pins, whose checks come from the kit's typical-only view
set pins {}
foreach cell [get_cells -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin name] ne $sram_clock_pin} { lappend pins $pin }
    }
}
if {![llength $pins]} { error "sram_timing: no SRAM input pins found" }
puts "sram_timing: [llength $pins] SRAM input pins"

# Report the worst setup at SS and the worst hold at FF into them
foreach {check corner name} {max ss setup min ff hold} {
    set path [find_timing_paths -path_delay $check -corner $corner -to $pins -group_path_count 1 -sort_by_slack]
    if {![llength $path]} { error "sram_timing: no $name path into the SRAM pins" }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { error "sram_timing: no $name slack into the SRAM pins" }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "sram_timing: %s at %s %+.1f ps at %s" $name [string toupper $corner] $slack $endpoint]
}
