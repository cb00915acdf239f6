# Bettong-FEC functional mode, ECO revision

source [file join [file dirname [info script]] bettong_fec.func.sdc]
source [file join [file dirname [info script]] bettong_fec.eco.sdc]
