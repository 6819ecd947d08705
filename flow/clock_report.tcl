# Clock tree figures

source flow/load.tcl
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : $clock_insertion_limit}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : $clock_skew_limit}]
open_stage $stage
set_propagated_clock [all_clocks]

# Annotate the wires as the stage has them
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer $clock_wire_layer
if {$stage in {cts grt place}} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/$stage/clock_report.spef
    read_spef $build/$stage/clock_report.spef
}

# Measure the late latency at SS of every register and SRAM clock pin of a clock
# Clock gate pins are left out because their registers are the sinks.
proc measure_clock {clock} {
    set latencies {}
    set srams 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $cell]} continue
        if {$cell eq $::sram_master} { incr srams }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { error "clock_report: no arrival at [get_full_name $pin]" }
        lappend latencies $arrival
    }
    if {![llength $latencies]} { error "clock_report: clock $clock has no sinks" }
    set sorted [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    return [list [llength $latencies] $srams $mean [lindex $sorted 0] [lindex $sorted end]]
}

# Check clk and pclk against the limits
set failures 0
foreach clock {clk pclk} {
    lassign [measure_clock $clock] sinks srams mean least most
    set skew [expr {$most - $least}]
    puts [format "clock_report: %s %d sinks (%d SRAM), latency mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
        $clock $sinks $srams $mean $least $most $skew]
    if {$most > $insertion_limit} {
        puts [format "clock_report: FAIL %s insertion delay %.1f ps over %.1f ps" $clock $most $insertion_limit]
        incr failures
    }
    if {$skew > $skew_limit} {
        puts [format "clock_report: FAIL %s skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
        incr failures
    }
}
# Report the root nets' capacitance, which a later metal-only change can raise by coupling onto them
if {$stage ni {cts grt place}} {
    foreach clock {clk pclk} {
        foreach name [list $clock clknet_0_$clock] {
            with_output_to_variable text { report_net -digits 2 $name }
            if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || ![regexp {Total capacitance: ([0-9.-]+)} $text -> total]} {
                error "clock_report: no capacitance of the root net $name"
            }
            puts [format "clock_report: %s root net %s wire %.2f fF, with pins %s fF" $clock $name $wire $total]
        }
    }
}

set expected [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] $sram_master]]
lassign [measure_clock clk] sinks srams
if {$srams != $expected} {
    puts "clock_report: FAIL $srams of $expected SRAM clock pins are on clk"
    incr failures
}
if {$failures} {
    puts "clock_report: $failures failures"
    exit 1
}
puts "clock_report: pass (limits $insertion_limit ps insertion, $skew_limit ps skew)"
