# Flat timing of the array against its Liberty timing

set array ldc_array
set copies 4
set side $::env(FLAT_SIDE)
set work $::env(FLAT_WORK)

# Print both timings of the timing bus and their difference
if {$side eq "compare"} {
    set rows {}
    foreach file [lsort [glob -nocomplain $work/*.tsv]] {
        set handle [open $file]
        foreach line [split [string trim [read $handle]] "\n"] {
            lassign [split $line \t] kind corner check pair slack
            dict set rows [list $corner $check $pair] $kind $slack
        }
        close $handle
    }
    puts [format "%-6s %-6s %-6s %10s %10s %8s" corner check pair flat views diff]
    set missing 0
    foreach key [lsort [dict keys $rows]] {
        lassign $key corner check pair
        set times [dict get $rows $key]
        if {![dict exists $times flat] || ![dict exists $times views]} {
            puts [format "%-6s %-6s %-6s  missing a timing" $corner $check $pair]
            incr missing
            continue
        }
        set flat [dict get $times flat]
        set views [dict get $times views]
        puts [format "%-6s %-6s %-6s %10.2f %10.2f %8.2f" $corner $check $pair $flat $views [expr {$views - $flat}]]
    }
    if {$missing || ![dict size $rows]} { error "flat: [expr {$missing ? $missing : "every"}] timing missing" }
    exit
}

source flow/settings.tcl
set corner $::env(FLAT_CORNER)
set handoff $::env(FLAT_HANDOFF)
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set_thread_count [expr {[info exists ::env(LDC_THREADS)] ? $::env(LDC_THREADS) : 4}]

# Read the kit at one corner
foreach lib $slow_libs { read_liberty [string map [list _SS_ _${corner}_] $lib] }

# Link every copy as its routed netlist with its own parasitics, or as the view
if {$side eq "flat"} {
    read_verilog $handoff/$top.v
    read_verilog $::env(ARRAY_BUILD)/synth/$array.v
    link_design -hier $array
    for {set copy 0} {$copy < $copies} {incr copy} {
        read_spef -path u_ldc$copy $handoff/${top}_$corner.spef
    }
} else {
    read_liberty $view_dir/${top}_[string tolower $corner].lib
    read_verilog $::env(ARRAY_BUILD)/synth/$array.v
    link_design $array
}
puts "flat: $array linked with copies as $side at $corner"

# Constrain the array in its functional mode
set ::clock_tree_built 1
read_sdc constraints/ldc_array_func.sdc
set_propagated_clock [all_clocks]

# Time the timing bus from each copy into the next
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
file mkdir $work
set handle [open $work/${side}_$corner.tsv w]
for {set copy 1} {$copy < $copies} {incr copy} {
    set source u_ldc[expr {$copy - 1}]
    set pair [expr {$copy - 1}]-$copy
    set bus [get_pins u_ldc$copy/tbus_in*]
    report_checks -path_delay $delay -through $bus -format full_clock_expanded -digits 2 > $work/${side}_${corner}_$pair.rpt
    set ends [find_timing_paths -path_delay $delay -through $bus]
    if {![llength $ends]} { error "flat: no $check path from $source into u_ldc$copy" }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    puts "flat: $side $corner $check $source to u_ldc$copy worst slack [format %.2f $slack] ps"
    puts $handle [join [list $side $corner $check $pair [format %.2f $slack]] \t]
}
close $handle
