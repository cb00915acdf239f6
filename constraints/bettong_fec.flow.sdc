# Bettong-FEC implementation constraints

set core_period 1000
set rx_period 3215

source [file join [file dirname [info script]] bettong_fec.common.sdc]
source [file join [file dirname [info script]] bettong_fec.ports.sdc]

# Scan and test enables
# scan_en and test_mode are left free here, unlike in the sign-off modes, so
# that the shift paths from each flop to the next SI pin are timed at the
# functional clock and get hold repair.
set_input_delay {*}$core -max [expr {$core_period / 5}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# The enables are static in functional operation and change only around
# shifting, which runs at 100 MHz. They are bounded here by the shift period,
# into the rx domains as well, and timed at sign-off in mode shift at 10 ns.
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
