# Bettong-FEC functional mode

set core_period 1000
set rx_period 3215

# Scan off
# Functional operation holds scan_en and test_mode at 0, which also selects the
# synchronized resets in reset_sync.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bettong_fec.common.sdc]
source [file join [file dirname [info script]] bettong_fec.ports.sdc]
