# Global placement

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $flow_dir/3_pdn.odb

set block [ord::get_db_block]
start_stage global_place

# Give every constant load its own tie cell
# This runs ahead of the scan swap, whose shared SI tie net must stay whole
# until the chains are stitched.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    repair_tie_fanout [lindex [get_lib_pins */$cell/$port] 0]
}

# Swap flops for scan flops
set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
    source $scan_swap
    step_done "scan swap"
} else {
    puts "place: ************************************************************"
    puts "place: flow/scan_swap.tcl not found, placing WITHOUT the scan swap"
    puts "place: ************************************************************"
    utl::warn FLW 20 "scan swap skipped"
}

# Park the scan pins
# Until the chains are stitched, every flop's SE is on scan_en and its SI on
# one shared tie net, each with as many pins as there are flops. Each resize
# of a flop then rebuilds the Steiner tree of both nets, which stalls repair
# for hours, so the pins are left off during placement and joined again after
# timing repair.
set parked {}
set scan_tie [$block findNet scan_tie_low]
if {$scan_tie ne "NULL"} {
    $scan_tie setDoNotTouch 0
    foreach net [list [$block findNet scan_en] $scan_tie] {
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SE SI} && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend parked [list [[$iterm getInst] getName] $pin [$net getName]]
            }
        }
    }
    foreach entry $parked {
        lassign $entry inst_name pin net_name
        [[$block findInst $inst_name] findITerm $pin] disconnect
    }
}
puts "place: [llength $parked] scan pins parked"

# Place the bus register column
# Each bus flop is the flop loading one bus_in port. It is placed at the centre of
# the die at the height of its pin, so that the bus runs straight across on
# M6, and two sub-columns take the flops whose pins share a row. The flops
# stay fixed through global placement and are legalized with the rest.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set row_height 0.27
set site_width 0.054
set die_centre [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 2}]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set bus_flops {}
set taken [dict create]
foreach bterm [$block getBTerms] {
    if {![string match bus_in_* [$bterm getName]]} {
        continue
    }
    set pin_y [ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] yCenter]]
    set row [expr {int(($pin_y - $core_y0) / $row_height)}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm D] eq "NULL"} {
            continue
        }
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {[dict exists $taken $row]} {
            set x [expr {$die_centre + 2 * $site_width}]
        } else {
            set x [expr {$die_centre - 2 * $site_width - $width}]
        }
        dict set taken $row 1
        set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
        set y [ord::microns_to_dbu [expr {$core_y0 + $row * $row_height}]]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [ord::microns_to_dbu $x] $y
        $inst setPlacementStatus FIRM
        lappend bus_flops $inst
    }
}
puts "place: [llength $bus_flops] bus flops placed in the centre column"

# Buffer ports
buffer_ports

# Measure the free area
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return $area
}

# Place globally
# The target density sits a little above the average over the free rows, so
# the placer spreads the solver over the centre column instead of packing it.
set free_utilization [expr {[cell_area] / $row_area}]
set density [expr {min(0.70, $free_utilization + 0.12)}]
puts [format "place: cells fill %.1f%% of the free rows, target density %.2f" \
    [expr {100 * $free_utilization}] $density]
global_placement -timing_driven -routability_driven -density $density \
    -pad_left 1 -pad_right 1
foreach inst $bus_flops {
    $inst setPlacementStatus PLACED
}
step_done "global placement"

# Legalize for the placed-design checks
detailed_placement
step_done "detailed placement"

# Join SE to scan_en and stitch the chains
# The SI pins stay parked, because the stitching links each one to the QN of
# its neighbour by location and removes the shared tie net.
foreach entry $parked {
    lassign $entry inst_name pin net_name
    if {$pin eq "SE"} {
        [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
    }
}
if {$scan_tie ne "NULL"} {
    source [file join [file dirname [info script]] scan_stitch.tcl]
    step_done "scan chains stitched"
}
global_connect

write_db $flow_dir/4_1_global_place.odb
step_done "global placement stage"
