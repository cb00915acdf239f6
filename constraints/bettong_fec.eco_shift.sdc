# Bettong-FEC scan shift mode, ECO revision

source [file join [file dirname [info script]] bettong_fec.shift.sdc]
source [file join [file dirname [info script]] bettong_fec.eco.sdc]
