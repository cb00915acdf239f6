# Fault: two descriptor pins swapped

proc pin_shape {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    return [list $layer \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
}

set first [pin_shape desc_valid]
set second [pin_shape {desc_lane[0]}]
foreach name {desc_valid {desc_lane[0]}} shape [list $second $first] {
    lassign $shape layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
}
