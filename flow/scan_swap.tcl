# Scan flop swap

source flow/load.tcl
# Leave the constraints out, because exceptions on flops do not carry over to their replacements.
open_stage floorplan 0
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin, keeping name, clock, data and output
set swapped 0
foreach inst [$block getInsts] {
    set index [lsearch -exact $scan_swap [[$inst getMaster] getName]]
    if {$index < 0 || $index % 2 != 0} continue
    set twin [[ord::get_db] findMaster [lindex $scan_swap [expr {$index + 1}]]]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"

# Count the flops that stay plain
set plain 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[string match "SDFH*" [[$inst getMaster] getName]]} continue
    if {[string match "ICG*" [[$inst getMaster] getName]]} continue
    incr plain
    puts "scan_swap: stays plain [$inst getName] ([[$inst getMaster] getName])"
}
puts "scan_swap: $plain flops without a scan twin"

global_connect
save_stage scan_swap
