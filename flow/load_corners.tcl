# Design libraries at both corners

source flow/settings.tcl
set build $::env(LDC_BUILD)
set threads [expr {[info exists ::env(LDC_THREADS)] ? $::env(LDC_THREADS) : 8}]
set_thread_count $threads

# Copy the SRAM's only view under a library name of its own for the fast corner
# The timer refuses to read one library name twice, and each corner needs a view of every cell.
file mkdir $build/lib
set handle [open [lindex $fast_libs end]]
set text [read $handle]
close $handle
regsub {library\s*\(\s*(\w+)\s*\)} $text {library(\1_ff)} text
set sram_fast_lib $build/lib/${sram_master}_ff.lib
set handle [open $sram_fast_lib w]
puts -nonewline $handle $text
close $handle

# Read the kit at SS and FF
define_corners ss ff
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib [lreplace $fast_libs end end $sram_fast_lib] { read_liberty -corner ff $lib }

# Open a checkpoint of an earlier stage with the flow constraints
proc open_stage {stage} {
    global build top
    read_db $build/$stage/$top.odb
    puts "sdc: reading constraints/ldc.sdc"
    read_sdc constraints/ldc.sdc
    read_flow_constraints
    source $::rc_script
    set_dont_use $::dont_use_layout
}

# Save the checkpoint of a stage, with a DEF and a netlist for other tools
proc save_stage {stage} {
    global build top
    file mkdir $build/$stage
    write_db $build/$stage/$top.odb
    write_def $build/$stage/$top.def
    write_verilog $build/$stage/$top.v
    puts "$stage: saved $build/$stage/$top.odb"
}

# Report the worst slacks over both corners, and paths at SS (setup) and FF (hold)
proc report_stage {stage} {
    global build
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/$stage/paths.rpt
    report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $build/$stage/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage/electrical.rpt
    report_cell_usage > $build/$stage/cells.rpt
}

# Extract the routed wires and time both corners with them
proc extract_routed {stage} {
    global build top
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $build/$stage/$top.spef
    read_spef $build/$stage/$top.spef
}
