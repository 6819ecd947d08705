# Flow-only constraints of the 1.1 GHz grade, read by the layout after constraints/ldc.sdc. Neither the
# sign-off modes nor the hand-off constraints read this file.

# Scan enable budget
# The layout leaves scan_en free, so that the shift paths get their hold repair, and so times it into every
# scan flop as an input of clk, and of pclk bounded into the clk flops by the crossings' one-period bound. The
# test needs no such setup check: the tester changes scan_en only around shift, at 100 MHz, where the shift
# mode gives every input 4000 ps of a 10 ns period, and the functional mode holds it at 0. The shared budgets
# of 500 ps would make the repair chase these paths at a 909 ps period (a chain of a dozen SLVT buffers ahead
# of the clk flops at global route). Here scan_en arrives at each clock's mean arrival instead (0 ps), which
# still bounds its tree under one clk period, far inside what shift needs, and keeps the 0 ps hold budgets.
source /opt/signoff/sdc.tcl
set scan_enable [get_ports scan_en]
unset_input_delay -clock clk $scan_enable
unset_input_delay -clock pclk $scan_enable
set_input_delay {*}[at_mean_arrival clk] -max 0 -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival clk] -min 0 -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -max 0 -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival pclk] -min 0 -add_delay $scan_enable

# Timing bus hold between copies
# The chip may clock neighbouring copies up to 100 ps apart, and a copy's tbus_in is the neighbour's tbus_out
# one register earlier, so with the receiving copy's clk 100 ps late the bus keeps positive hold only if the
# two sides of the block add up to more than that. At 909 ps the repaired pass-through was 30 ps faster than
# at the released grade, and flat timing of the array read -10.8 ps of hold with the clocks 100 ps apart. The
# flow therefore asks both sides for more than the shared hold budget of 0 ps: 20 ps on the input side and
# 75 ps on the output side, whose clock-to-output path already gave 58 ps at FF. Putting the whole extra
# delay on the input side made that side's setup the grade's worst path (+34.1 ps at SS), while the output
# side kept +117 ps.
set bus_in [get_ports {tbus_in[*]}]
set bus_out [get_ports {tbus_out[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $bus_in
set_output_delay {*}[at_mean_arrival clk] -min -75 $bus_out
