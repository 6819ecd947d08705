# Flat timing of the array and of its timing bus

set array ldc_array
set copies 4
set side $::env(FLAT_SIDE)
set work $::env(FLAT_WORK)
set offsets {0 -100 100}

# Read every table of the runs, print them and judge them
if {$side eq "compare"} {
    set failures {}

    # Read the flat timing of every class of path
    set classes {}
    foreach mode {func shift} {
        foreach corner {SS FF} {
            set file $work/flat_${mode}_${corner}_classes.tsv
            if {![file exists $file]} {
                lappend failures "no flat timing of the $mode mode at $corner ($file)"
                continue
            }
            set timed 0
            set handle [open $file]
            foreach line [split [string trim [read $handle]] "\n"] {
                set fields [split $line \t]
                lassign $fields row_mode row_corner check class copy slack start end
                if {[llength $fields] != 8 || $row_mode ne $mode || $row_corner ne $corner
                    || $class ni {all inside between ports} || !([string is double -strict $slack] || $slack eq "none")} {
                    lappend failures "cannot read the line '$line' of $file"
                    continue
                }
                lappend classes [list $mode $corner $check $class $copy $slack $start $end]
                if {$class eq "all" && $slack ne "none"} { set timed 1 }
            }
            close $handle
            if {!$timed} { lappend failures "the $mode mode at $corner timed no path" }
        }
    }

    puts "\nFlat timing of the whole array (setup at SS, hold at FF, ps)"
    puts [format "%-6s %-6s %-6s %-8s %-7s %9s  %s" mode corner check class copy slack "worst path"]
    foreach row $classes {
        lassign $row mode corner check class copy slack start end
        if {$slack eq "none"} {
            puts [format "%-6s %-6s %-6s %-8s %-7s %9s  %s" $mode $corner $check $class $copy - "no path"]
            continue
        }
        puts [format "%-6s %-6s %-6s %-8s %-7s %9.2f  %s" $mode $corner $check $class $copy $slack "$start -> $end"]
        if {$slack >= 0} continue
        set where "$mode mode, $corner $check, [string trimright "$class $copy" " -"], $start -> $end"
        lappend failures "negative flat slack [format %.2f $slack] ps: $where"
    }

    # Read the timing bus of both sides
    set rows {}
    foreach kind {flat views} {
        foreach corner {SS FF} {
            set file $work/${kind}_${corner}_bus.tsv
            if {![file exists $file]} {
                lappend failures "no $kind timing of the bus at $corner ($file)"
                continue
            }
            set handle [open $file]
            foreach line [split [string trim [read $handle]] "\n"] {
                set fields [split $line \t]
                lassign $fields row_kind row_corner check pair offset slack
                if {[llength $fields] != 6 || $row_kind ne $kind || $row_corner ne $corner
                    || $offset ni $offsets || ![string is double -strict $slack]} {
                    lappend failures "cannot read the line '$line' of $file"
                    continue
                }
                dict set rows [list $corner $check $pair] $kind $offset $slack
            }
            close $handle
        }
    }

    # Print both timings of the timing bus and their difference
    puts "\nTiming bus, flat against the views (ps)"
    puts [format "%-6s %-6s %-6s %10s %10s %8s" corner check pair flat views diff]
    foreach key [lsort [dict keys $rows]] {
        lassign $key corner check pair
        set times [dict get $rows $key]
        if {![dict exists $times flat 0] || ![dict exists $times views 0]} {
            puts [format "%-6s %-6s %-6s  missing a timing" $corner $check $pair]
            lappend failures "$corner $check of the bus $pair misses a timing"
            continue
        }
        set flat [dict get $times flat 0]
        set views [dict get $times views 0]
        puts [format "%-6s %-6s %-6s %10.2f %10.2f %8.2f" $corner $check $pair $flat $views [expr {$views - $flat}]]
    }
    if {![dict size $rows]} { lappend failures "no timing of the bus" }

    # Print and write the bus with the receiving copy's clk 100 ps early and late
    puts "\nTiming bus with the receiving copy's clk moved (ps)"
    puts [format "%-6s %-6s %-6s %-6s %10s %10s %10s" corner check pair side aligned early late]
    set handle [open $work/bus_clock_offset.tsv w]
    puts $handle [join {corner check pair side aligned early late} \t]
    foreach key [lsort [dict keys $rows]] {
        lassign $key corner check pair
        foreach kind {flat views} {
            set slacks {}
            foreach offset $offsets {
                if {![dict exists $rows $key $kind $offset]} {
                    lappend failures "$kind $corner $check of the bus $pair has no timing with clk moved by $offset ps"
                    lappend slacks -
                    continue
                }
                set slack [dict get $rows $key $kind $offset]
                lappend slacks [format %.2f $slack]
                if {$slack < 0} { lappend failures "negative slack [format %.2f $slack] ps of the bus $pair, $kind $corner $check, clk moved by $offset ps" }
            }
            puts [format "%-6s %-6s %-6s %-6s %10s %10s %10s" $corner $check $pair $kind {*}$slacks]
            puts $handle [join [list $corner $check $pair $kind {*}$slacks] \t]
        }
    }
    close $handle
    puts "flat: wrote $work/bus_clock_offset.tsv"

    if {[llength $failures]} {
        foreach failure $failures { puts "flat: FAIL: $failure" }
        puts "flat: [llength $failures] failures"
        exit 1
    }
    puts "flat: every path of the flat array, and of the bus with clk moved, has non-negative slack"
    exit
}

source flow/settings.tcl
source flow/change.tcl
set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set handoff $::env(FLAT_HANDOFF)
set view_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set_thread_count [expr {[info exists ::env(LDC_THREADS)] ? $::env(LDC_THREADS) : 4}]
set run ${side}_${mode}_$corner
set started [clock seconds]
if {$side eq "views" && $mode ne "func"} { error "flat: the views are timed in the functional mode only" }

proc progress {text} {
    puts [format "flat: %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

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

    # Join each bus net's two halves, one in each copy's parasitics. Read per copy, the halves meet at no
    # resistor, so the timer drops the wire between the copies, which held 3 to 22 ps of the grade's bus hold at FF.
    file mkdir $work
    set bus_nets $work/bus_nets_$corner.txt
    set handle [open $bus_nets w]
    for {set copy 0} {$copy < $copies - 1} {incr copy} {
        foreach pin [get_pins u_ldc[expr {$copy + 1}]/tbus_in*] {
            regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
            puts $handle "$copy $bit [get_full_name [get_nets -of_objects $pin]]"
        }
    }
    close $handle
    set bus_spef $work/bus_nets_$corner.spef
    puts [exec python3 flow/join_bus_spef.py --spef $handoff/${top}_$corner.spef --nets $bus_nets --out $bus_spef]
    read_spef $bus_spef
} else {
    read_liberty $view_dir/${view_name}_[string tolower $corner].lib
    read_verilog $::env(ARRAY_BUILD)/synth/$array.v
    link_design $array
}
progress "$array linked with copies as $side at $corner"

# Time as the sign-off timer does
source $::env(LDC_TIMING_HOOK)

# Constrain the array in one mode
set ::clock_tree_built 1
read_sdc constraints/ldc_array_$mode.sdc
if {$side eq "flat"} { read_sdc constraints/ldc_array_flat.sdc }
set_propagated_clock [all_clocks]
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
file mkdir $work
progress "constrained in the $mode mode, timing $check"

# Write the worst path of each path group and read back the worst of them as {slack start end text}.
# The slack is taken from the written report, so that a report that cannot be read stops the run.
proc worst_path {name args} {
    global work run delay
    set file $work/${run}_$name.rpt
    report_checks -path_delay $delay {*}$args -format full_clock_expanded -digits 2 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set worst {}
    foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        if {![regexp {^(\S+)} $block -> start] || ![regexp {\nEndpoint: (\S+)} $block -> end]
            || ![regexp {\n\s*(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $block -> slack]} {
            error "flat: cannot read a path of $file"
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $start $end $block] }
    }
    if {![llength $worst] && ![string match "*No paths found.*" $text]} { error "flat: cannot read $file" }
    return $worst
}

# Time every path of the flat array, then each class of them
if {$side eq "flat"} {
    set handle [open $work/${run}_classes.tsv w]
    proc record {class copy path} {
        global handle mode corner check
        lassign $path slack start end
        if {![llength $path]} { set slack none; set start -; set end - }
        puts $handle [join [list $mode $corner $check $class $copy $slack $start $end] \t]
        flush $handle
        progress [format "%-7s %-7s %9s  %s" $class $copy $slack [expr {[llength $path] ? "$start -> $end" : "no path"}]]
    }

    set all [worst_path all]
    if {![llength $all]} { error "flat: the $mode mode at $corner timed no path" }
    record all - $all
    set classed {}

    # Time the paths that start and end in one copy, and those from it into another
    for {set copy 0} {$copy < $copies} {incr copy} {
        set own [get_cells u_ldc$copy/*]
        set patterns {}
        for {set other 0} {$other < $copies} {incr other} {
            if {$other != $copy} { lappend patterns u_ldc$other/* }
        }
        set others [get_cells $patterns]
        set inside [worst_path inside_u_ldc$copy -from $own -to $own]
        if {![llength $inside]} { error "flat: the $mode mode at $corner timed no path inside u_ldc$copy" }
        record inside u_ldc$copy $inside
        set between [worst_path between_u_ldc$copy -from $own -to $others]
        record between u_ldc$copy $between
        lappend classed $inside $between
        unset own others
    }

    # Time the paths from and to the array's ports
    set ports {}
    foreach path [list [worst_path from_ports -from [all_inputs -no_clocks]] [worst_path to_ports -to [all_outputs]]] {
        if {[llength $path] && (![llength $ports] || [lindex $path 0] < [lindex $ports 0])} { set ports $path }
    }
    if {![llength $ports]} { error "flat: the $mode mode at $corner timed no port path" }
    record ports - $ports
    lappend classed $ports

    # Stop when the worst path of the array falls in no class
    set least [tcl::mathfunc::min {*}[lmap path $classed { expr {[llength $path] ? [lindex $path 0] : "Inf"} }]]
    if {[lindex $all 0] < $least - 0.01} {
        error "flat: the worst path [lindex $all 1] -> [lindex $all 2] ([lindex $all 0] ps) is in no class"
    }
    close $handle
}

# Time the timing bus from each copy into the next, with the next copy's clk on time, 100 ps early and 100 ps late.
# The source latency on the receiving copy's clk port moves only that copy's tree, and the check below reads it back
# from the capture clock of each report.
if {$mode eq "func"} {
    set handle [open $work/${side}_${corner}_bus.tsv w]
    for {set copy 1} {$copy < $copies} {incr copy} {
        set source u_ldc[expr {$copy - 1}]
        set pair [expr {$copy - 1}]-$copy
        set bus [get_pins u_ldc$copy/tbus_in*]
        set port [get_ports clk_$copy]
        foreach offset $offsets {
            set_clock_latency -source $offset $port
            set path [worst_path bus_${pair}_$offset -through $bus]
            unset_clock_latency -source $port
            if {![llength $path]} { error "flat: no $check path from $source into u_ldc$copy" }
            lassign $path slack start end text
            set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock source latency$} $text]
            if {[llength $latencies] != 4 || [lindex $latencies 1] != 0 || [lindex $latencies 3] != $offset} {
                error "flat: the capture clock of $work/${run}_bus_${pair}_$offset.rpt is not moved by $offset ps"
            }
            progress "$side $corner $check $source to u_ldc$copy, clk_$copy moved by $offset ps: worst slack $slack ps"
            puts $handle [join [list $side $corner $check $pair $offset $slack] \t]
        }
    }
    close $handle
}
progress "done"
