# Design libraries

source flow/settings.tcl
set build $::env(LDC_BUILD)
set threads [expr {[info exists ::env(LDC_THREADS)] ? $::env(LDC_THREADS) : 8}]
set_thread_count $threads

# Read the kit
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }

# Open a checkpoint of an earlier stage, or the netlist when none is given
proc open_stage {stage {constraints 1}} {
    global build top
    if {$stage eq "synth"} {
        read_verilog $build/synth/$top.v
        link_design $top
    } else {
        read_db $build/$stage/$top.odb
    }
    if {!$constraints} return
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
