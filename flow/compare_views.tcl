# Port timing of the block or of its view

source flow/settings.tcl
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set handoff $::env(COMPARE_HANDOFF)
set view $::env(COMPARE_VIEW)
set out $::env(COMPARE_OUT)

# Read the kit at one corner
foreach lib $slow_libs { read_liberty [string map [list _SS_ _${corner}_] $lib] }

# Link the routed block with its parasitics, or one instance of the view
if {$side eq "block"} {
    read_verilog $handoff/$top.v
    link_design $top
    read_spef $handoff/${top}_$corner.spef
} else {
    # Wrap the view in a top with the block's own ports
    read_liberty $view
    set handle [open $handoff/$top.v]
    set header [read $handle 20000]
    close $handle
    set wrapper [file rootname $out].v
    set handle [open $wrapper w]
    set ports [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);} $header]
    set names [lmap {line name} $ports { set name }]
    puts $handle "module ${top}_view ([join $names {, }]);"
    foreach {line name} $ports { puts $handle [string trim $line] }
    puts $handle "  $top u_view ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_view
}
puts "compare: $side linked at $corner"

# Constrain as the views were written, with propagated clocks
read_sdc constraints/ldc_views.sdc
set_propagated_clock [all_clocks]

# Measure every port against an ideal edge at its clock pin
# With no uncertainty and zero port delays, a port's slack turns into the constraint or the delay that Liberty
# states. The clocks are cut from each other, so that every port is timed to the registers of one clock as the
# view's arcs are.
set_clock_uncertainty 0 [all_clocks]
set_false_path -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks clk]

# Leave out ports that join no pin, such as the unused pixel bits, whose slack reads 0 here
proc joined {ports} {
    lmap port $ports {
        if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} continue
        set port
    }
}
set data_inputs [joined [all_inputs -no_clocks]]
set outputs [joined [all_outputs]]
puts "compare: [llength $data_inputs] inputs and [llength $outputs] outputs with paths"
foreach clock {clk pclk} {
    unset_input_delay -clock $clock $data_inputs
    unset_output_delay -clock $clock $outputs
}
set handle [open $out w]
set count 0

# Write the port times of one pass: setup and hold at inputs, or the latest and earliest output times
proc record {ports period kinds} {
    global handle count clock
    foreach port $ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {delay kind} $kinds {
                set slack [get_property $port slack_${delay}_$edge]
                if {$slack eq "" || abs($slack) > 1e6} continue
                set value [expr {$delay eq "max" ? $period - $slack : ($kind eq "hold" ? -$slack : $slack)}]
                puts $handle [join [list $name $kind $edge $clock [format %.2f $value]] \t]
                incr count
            }
        }
    }
}

# Time inputs to registers, then registers to outputs, so that no path through the block is counted
foreach clock {clk pclk} {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set_input_delay 0 -clock $clock $data_inputs
    record $data_inputs $period {max setup min hold}
    unset_input_delay -clock $clock $data_inputs
    set_output_delay 0 -clock $clock $outputs
    record $outputs $period {max max min min}
    unset_output_delay -clock $clock $outputs
}
close $handle
puts "compare: $side at $corner, $count port times in $out"
