# Placement

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $flow_dir/3_pdn.odb

set block [ord::get_db_block]
set stage_start [clock seconds]
proc step_done {name} {
    global stage_start
    puts [format "place: %s done at %d s" $name [expr {[clock seconds] - $stage_start}]]
}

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

# Keep the global placement for quick checks
write_db $flow_dir/4_1_global_place.odb

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
step_done "repair_design"

# Legalize
detailed_placement
step_done "detailed placement"

# Repair setup
# Both corners are loaded, so the repair meets setup at SS. Hold waits for
# the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
step_done "repair_timing"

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

# Buffer scan_en and the scan wires
# Repair adds buffers after the last global_connect, so their supply pins
# are joined here.
estimate_parasitics -placement
repair_design
global_connect
step_done "scan pins joined"

# Legalize again
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/4_place_check.rpt
step_done "check_placement"

# Report timing
estimate_parasitics -placement
set timing_report $report_dir/4_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin net} \
    -digits 1 > $timing_report
report_worst_slack -max -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# Report worst paths by unit
# A path's start and end unit are taken from the first two levels of its
# instance names, which synthesis keeps when it flattens.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_lane\d+)\.([^./]+)} $name -> lane unit]} {
        return "$lane.$unit"
    }
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return [regsub {\[\d+\]$} $name ""]
}
set unit_slack [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -unique_paths_to_endpoint -sort_by_slack] {
    set from [unit_of [get_property $path startpoint]]
    set to [unit_of [get_property $path endpoint]]
    set key "$from -> $to"
    set slack [get_property $path slack]
    if {![dict exists $unit_slack $key]} {
        dict set unit_slack $key [list $slack 0]
    }
    lassign [dict get $unit_slack $key] worst count
    dict set unit_slack $key [list [expr {min($worst, $slack)}] [incr count]]
}
set report [open $report_dir/4_place_units.rpt w]
puts $report [format "%-50s %10s %8s" "start unit -> end unit" "worst ps" "paths"]
foreach key [lsort -command {apply {{a b} {
    upvar unit_slack unit_slack
    expr {[lindex [dict get $unit_slack $a] 0] < [lindex [dict get $unit_slack $b] 0] ? -1 : 1}
}}} [dict keys $unit_slack]] {
    lassign [dict get $unit_slack $key] worst count
    puts $report [format "%-50s %10.1f %8d" $key $worst $count]
}
close $report

# Report area and cells
set cells 0
set taps 0
set flops 0
set slvt 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {$name eq $tap_cell} {
        incr taps
        continue
    }
    incr cells
    if {[$master isSequential]} {
        incr flops
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[string match BUF* $name] || [string match HB* $name]} {
        incr buffers
    }
}

# Measure density by column
set columns {0 0 0 0 0}
set column_width [expr {[ord::dbu_to_microns [$core dx]] / 5}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    set column [expr {min(4, int(($x - $core_x0) / $column_width))}]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    lset columns $column [expr {[lindex $columns $column] + $area}]
}
set row_columns {0 0 0 0 0}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set column 0} {$column < 5} {incr column} {
        set x0 [expr {$core_x0 + $column * $column_width}]
        set x1 [expr {$x0 + $column_width}]
        set overlap [expr {min($x1, [ord::dbu_to_microns [$box xMax]]) - max($x0, [ord::dbu_to_microns [$box xMin]])}]
        if {$overlap > 0} {
            lset row_columns $column [expr {[lindex $row_columns $column] + $overlap * [ord::dbu_to_microns [$box dy]]}]
        }
    }
}

set report [open $report_dir/4_place_area.rpt w]
puts $report [format "core area            %10.1f um2" $core_area]
puts $report [format "standard cells       %10d" $cells]
puts $report [format "flops                %10d" $flops]
puts $report [format "buffers              %10d" $buffers]
puts $report [format "taps and endcaps     %10d" $taps]
puts $report [format "SLVT cells           %10d (%.1f%% of cells)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area with taps  %10.1f um2" $cell_area]
puts $report [format "macro area           %10.1f um2" $macro_area]
puts $report [format "utilization          %10.1f%% (cells, taps and macros over the core)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "placement density    %10.1f%% (cells and taps over the free rows)" \
    [expr {100 * $cell_area / $row_area}]]
foreach column {0 1 2 3 4} label {"lane 0" "lane 1" "solver" "lane 2" "lane 3"} {
    puts $report [format "  column %-8s    %10.1f%%" $label \
        [expr {100 * [lindex $columns $column] / [lindex $row_columns $column]}]]
}
close $report
report_design_area
foreach file {4_place_area.rpt 4_place_units.rpt} {
    puts "place: $file"
    set channel [open $report_dir/$file]
    puts [read $channel]
    close $channel
}
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
step_done "placement stage"
