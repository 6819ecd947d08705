# Synthesis of ldc
# Usage: gatesyn tools/synth.tcl FILELIST OUTDIR [THREADS]

lassign $argv file_list out_dir threads
if {$threads eq ""} { set threads 8 }
source flow/settings.tcl
file mkdir $out_dir

# Read the libraries
set_thread_count $threads
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $synth_dont_use
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs $sram_lef
source $rc_script

# Keep every register under its RTL name and polarity so that the equivalence check and the sign-off
# register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Read the RTL in the order of the file list
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $handle
puts "synthesis: [llength $sources] source files from $file_list"
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/ldc.sdc

# Build
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
puts "synthesis: wrote $out_dir/$top.v"

# Count cells by kind
set count [dict create total 0 logic 0 flops 0 gates 0 macros 0 slvt 0]
set area [dict create cells 0.0 macros 0.0]
set handle [open $out_dir/cells.rpt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] != 3} continue
    lassign $line number cell_area cell
    if {![string is integer $number] || ![string is double $cell_area] || $cell eq "cells"} continue
    if {$cell eq $sram_master} {
        dict incr count macros $number
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    dict incr count total $number
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[string match "*_SL" $cell]} { dict incr count slvt $number }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
        dict incr count flops $number
    } elseif {[string match "ICG*" $cell]} {
        dict incr count gates $number
    } else {
        dict incr count logic $number
    }
}
close $handle
if {[dict get $count total] == 0} { error "synthesis: no standard cells counted in $out_dir/cells.rpt" }
set slvt_share [expr {double([dict get $count slvt]) / [dict get $count total]}]
set report [open $out_dir/counts.rpt w]
puts $report [format "%-22s %10s" item value]
puts $report [format "%-22s %10d" standard_cells [dict get $count total]]
puts $report [format "%-22s %10d" logic_cells [dict get $count logic]]
puts $report [format "%-22s %10d" flops [dict get $count flops]]
puts $report [format "%-22s %10d" clock_gates [dict get $count gates]]
puts $report [format "%-22s %10d" slvt_cells [dict get $count slvt]]
puts $report [format "%-22s %10.3f" slvt_share $slvt_share]
puts $report [format "%-22s %10d" srams [dict get $count macros]]
puts $report [format "%-22s %10.1f" cell_area_um2 [dict get $area cells]]
puts $report [format "%-22s %10.1f" sram_area_um2 [dict get $area macros]]
close $report
puts "synthesis: [dict get $count total] cells, [dict get $count flops] flops, SLVT share [format %.3f $slvt_share]"
if {$slvt_share > $slvt_share_limit} {
    error "synthesis: SLVT share [format %.3f $slvt_share] is over $slvt_share_limit"
}
