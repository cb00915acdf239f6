# Bettong-FEC scan shift mode

set core_period 10000
set rx_period 10000

# Shift on
# Shift holds scan_en and test_mode at 1, so every scan flop takes SI and the
# reset ports act directly through the reset_sync bypass.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bettong_fec.common.sdc]

# Port budgets while shifting
# The functional budgets have no meaning at the shift rate, so every port gets
# a fifth of its clock's period, as the scan ports do.
set_input_delay {*}$core -max [expr {$core_period / 5}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {$core_period / 5}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
foreach lane {0 1 2 3} {
    set rx [at_mean_arrival rx${lane}_clk]
    set_input_delay {*}$rx -max [expr {$rx_period / 5}] [get_ports rx${lane}_data*]
    set_input_delay {*}$rx -min 0 [get_ports rx${lane}_data*]
}
