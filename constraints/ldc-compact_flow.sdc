# Compact derivative flow-only constraints

# Timing bus hold between copies
# The chip may clock neighbouring copies up to 100 ps apart, and a copy's tbus_in is its neighbour's tbus_out
# one register earlier. With the receiving copy's clk 100 ps late, the bus keeps hold only if the two sides of
# the block take more than 100 ps and the 8 ps hold uncertainty between them. The released block met that on
# its wires alone, by 14.7 ps, and the derivative's shorter pass-through takes part of that away, so the
# layout asks both sides for 125 ps together from the first placement. Neither the sign-off modes nor the
# hand-off constraints read this file.
source /opt/signoff/sdc.tcl
set bus_in [get_ports {tbus_in[*]}]
set bus_out [get_ports {tbus_out[*]}]

# Output side: the bus register's clock-to-output already gives about 58 ps at FF, so 80 ps costs a few
# delay cells at most and leaves the receiving side its full setup budget.
set_output_delay {*}[at_mean_arrival clk] -min -80 $bus_out

# Input side: 45 ps of delay ahead of the first register, which the 550 ps input budget leaves room for.
set_input_delay {*}[at_mean_arrival clk] -min -45 $bus_in
