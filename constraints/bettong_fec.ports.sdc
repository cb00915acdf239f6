# Bettong-FEC functional port budgets

# Descriptor link
set_input_delay {*}$core -max 550 $desc_inputs
set_input_delay {*}$core -min 0 $desc_inputs
set_output_delay {*}$core -max 550 $desc_outputs
set_output_delay {*}$core -min 0 $desc_outputs

# Corrected data and headers
set_output_delay {*}$core -max 400 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Configuration packets
set_input_delay {*}$core -max 500 $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set_output_delay {*}$core -max 500 $cfg_outputs
set_output_delay {*}$core -min 0 $cfg_outputs

# Pass-through bus
set_input_delay {*}$core -max 500 $bus_inputs
set_input_delay {*}$core -min 0 $bus_inputs
set_output_delay {*}$core -max 500 $bus_outputs
set_output_delay {*}$core -min 0 $bus_outputs

# SerDes data
# The SerDes launches its words on the forwarded rx clock, so the budget counts from the clock pin and not from the mean arrival.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx${lane}_clk -max 1450 [get_ports rx${lane}_data*]
    set_input_delay -clock rx${lane}_clk -min 0 [get_ports rx${lane}_data*]
}
