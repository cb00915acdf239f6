# Placement

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $flow_dir/4_1_global_place.odb

set block [ord::get_db_block]
start_stage place

# Park the scan enables
# A resize of a flop rebuilds the Steiner tree of scan_en, which has a pin on
# every flop and stalls repair for hours, so SE is left off until timing
# repair is done.
set parked {}
set scan_enable [$block findNet scan_en]
foreach iterm [$scan_enable getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend parked [[$iterm getInst] getName]
    }
}
foreach inst_name $parked {
    [[$block findInst $inst_name] findITerm SE] disconnect
}
puts "place: [llength $parked] scan enables parked"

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

# Join SE to scan_en
foreach inst_name $parked {
    [[$block findInst $inst_name] findITerm SE] connect $scan_enable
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

# Measure the core and the free rows
# The SDC's own variable core holds the clock arguments, so the core area
# goes by another name here.
set core_box [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# Measure density by column
set columns {0 0 0 0 0}
set column_width [expr {[ord::dbu_to_microns [$core_box dx]] / 5}]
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
