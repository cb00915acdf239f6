# Fault: a descriptor pin on the south edge and a lane clock under another lane

proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

place_pin -pin_name desc_valid -layer M5 -location [list [pin_x desc_valid] 0] -force_to_die_boundary
place_pin -pin_name rx1_clk -layer M5 -location [list [expr {[pin_x rx3_clk] + 0.3}] 0] -force_to_die_boundary
