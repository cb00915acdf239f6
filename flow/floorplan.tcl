# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
# The stage's own settings and SDC need tracks, so they are not loaded here.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Collect the netlist's area
set macros {}
set macro_area 0.0
set cell_count 0
set cell_area 0.0
set swap_count 0
set swap_growth 0.0
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
        incr swap_count
        set swap_growth [expr {$swap_growth + [master_area $scan_flop] - [master_area $master]}]
    }
}

# Size the core
# The die is held at 2:1 and its height kept on a 2.16 um step, which is a
# whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that macros
# placed on the step stay on both grids. Taps are counted as two endcaps for
# every row segment, which the macros and their halos multiply, plus the
# checkerboard's taps, about one per 100 um of row at a 25 um distance.
set target_utilization 0.50
set growth 0.10
set margin 2.16
set step 2.16
set row_height 0.27
set halo 1.08
set tap_distance 25.0
set tap_area [master_area [$db findMaster $tap_cell]]
set grown_area [expr {($cell_area + $swap_growth) * (1.0 + $growth)}]
set macro_rows 0
foreach inst $macros {
    set macro_rows [expr {$macro_rows + ([um [[$inst getMaster] getHeight]] + 2 * $halo) / $row_height}]
}
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($grown_area + $tap_count * $tap_area + $macro_area) / $target_utilization}]
    set height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $core_area))) / 4}]
    set die_height [expr {ceil($height / $step) * $step}]
    set rows [expr {($die_height - 2 * $margin) / $row_height}]
    set row_length [expr {2 * $die_height - 2 * $margin}]
    set tap_count [expr {int($rows * (2 + $row_length / (4 * $tap_distance)) + 2 * $macro_rows)}]
}

# Hold the frozen outline
# The outline and every pin were fixed at the RTL freeze, and the chip's
# floorplan places the block by them. Release 1.1's SRAM clock gates left the
# derived height at 155.52 um with 153 um2 to spare, so later growth could
# move it by one step. The die is therefore held at 155.52 um, and the stage
# fails if the derivation asks for more than one step above it, which would
# need a new floorplan and not a held one.
set frozen_height 155.52
if {$die_height != $frozen_height} {
    puts [format "floorplan: derived height %.2f um, held at the frozen %.2f um" $die_height $frozen_height]
}
if {$die_height > $frozen_height + $step + 0.001} {
    utl::error FLW 3 [format "derived height %.2f um is more than one step above the frozen %.2f um" $die_height $frozen_height]
}
set die_height $frozen_height
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts [format "floorplan: %-34s %8d %10.1f um2" "standard cells in the netlist" $cell_count $cell_area]
puts [format "floorplan: %-34s %8d %+10.1f um2" "flops swapped to SDFHx1" $swap_count $swap_growth]
puts [format "floorplan: %-34s %8s %+10.1f um2" "clock tree and hold buffers" "[expr {int($growth * 100)}]%" [expr {$grown_area - $cell_area - $swap_growth}]]
puts [format "floorplan: %-34s %8d %+10.1f um2" "taps and endcaps (estimate)" $tap_count [expr {$tap_count * $tap_area}]]
puts [format "floorplan: %-34s %8d %+10.1f um2" "macros" [llength $macros] $macro_area]
puts [format "floorplan: %-34s %19.1f um2" "core area needed at 50%" [expr {($grown_area + $tap_count * $tap_area + $macro_area) / $target_utilization}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um (%.1f um2), margin %.2f um" \
    $die_width $die_height $core_width $core_height $core_area $margin]
puts [format "floorplan: expected routed utilization %.1f%%" \
    [expr {100 * ($grown_area + $tap_count * $tap_area + $macro_area) / $core_area}]]

# Create rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Group the SRAMs by lane
set lane_macros [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64" || ![regexp {u_lane(\d+)} $name -> lane]} {
        utl::error FLW 1 "macro $name is not a lane SRAM"
    }
    dict lappend lane_macros $lane $inst
}
foreach lane {0 1 2 3} {
    if {![dict exists $lane_macros $lane] || [llength [dict get $lane_macros $lane]] != 4} {
        utl::error FLW 2 "lane $lane does not have four SRAMs"
    }
}

# Columns west to east: lane 0, lane 1, solver, lane 2, lane 3
set column_width [expr {$core_width / 5}]
set lane_column [dict create 0 0 1 1 2 3 3 4]
proc column_span {column} {
    global margin column_width
    set x0 [expr {$margin + $column * $column_width}]
    return [list $x0 [expr {$x0 + $column_width}]]
}

# Place each lane's SRAMs
# Macros in a pair face each other across the channel: the western one is
# mirrored (MY) so that both pin edges face the channel. MY keeps the pins'
# heights, so the pins stay on M4 tracks, which MX would not.
# The outer groups keep at least 15 um from the core edge, so that the strip
# beside them holds lane logic and not a sliver of short rows.
set sram_width 8.36
set sram_height 28.0
set channel 9.0
set pair_pitch [expr {ceil(($sram_height + 2.0) / $step) * $step}]
set group_width [expr {2 * $sram_width + $channel}]
set group_height [expr {$pair_pitch + $sram_height}]
set site_width 0.054
set group_bottom [expr {floor(($die_height - $group_height) / 2 / $step) * $step}]
set outer_clearance 15.0
set mouth_depth 4.32
set channels {}
dict for {lane insts} $lane_macros {
    lassign [column_span [dict get $lane_column $lane]] x0 x1
    set left [expr {($x0 + $x1 - $group_width) / 2}]
    set left [expr {max($left, $margin + $outer_clearance)}]
    set left [expr {min($left, $die_width - $margin - $outer_clearance - $group_width)}]
    set left [expr {$margin + round(($left - $margin) / $site_width) * $site_width}]
    set right [expr {$margin + ceil(($left + $sram_width + $channel - $margin) / $site_width) * $site_width}]
    foreach inst $insts position {0 1 2 3} {
        set y [expr {$group_bottom + ($position / 2) * $pair_pitch}]
        if {$position % 2 == 0} {
            place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MY
        } else {
            place_macro -macro_name [$inst getName] -location [list $right $y] -orientation R0
        }
        $inst setPlacementStatus FIRM
        set halo_dbu [dbu $halo]
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
    lappend channels [list [expr {$left + $sram_width}] $right]
    puts [format "floorplan: lane %d SRAMs at x %.3f and %.3f, y %.2f to %.2f, channel %.3f um" \
        $lane $left $right $group_bottom [expr {$group_bottom + $group_height}] [expr {$right - $left - $sram_width}]]
}

# Cut rows around the macros
cut_rows -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Keep the channel mouths open
# Soft blockages keep global placement out of the channel ends, where the
# SRAM inputs enter, while repair buffers may still be legalized there.
set group_top [expr {$group_bottom + $group_height}]
foreach span $channels {
    lassign $span x0 x1
    create_blockage -soft -region [list $x0 $group_top $x1 [expr {$group_top + $mouth_depth}]]
    create_blockage -soft -region [list $x0 [expr {$group_bottom - $mouth_depth}] $x1 $group_bottom]
}

# Spread pins along an edge
proc place_edge_pins {names edge layer from to} {
    global die_width die_height
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [um [$tech_layer getWidth]]
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            south { set location [list $along 0]; set size [list $width 0.240] }
            north { set location [list $along $die_height]; set size [list $width 0.240] }
            west  { set location [list 0 $along]; set size [list 0.240 $width] }
            east  { set location [list $die_width $along]; set size [list 0.240 $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Place SerDes and scan pins under their lanes
# Each lane's own scan chain (12 + n) shifts on its rx clock, so its ports sit
# with the lane's SerDes pins.
foreach lane {0 1 2 3} {
    lassign [column_span [dict get $lane_column $lane]] x0 x1
    set chain [expr {12 + $lane}]
    set data [port_names rx${lane}_data*]
    set half [expr {[llength $data] / 2}]
    set names [concat [lrange $data 0 [expr {$half - 1}]] \
        rx${lane}_clk rx${lane}_rst_n [lrange $data $half end] \
        scan_in\[$chain\] scan_out\[$chain\]]
    place_edge_pins $names south M5 [expr {$x0 + 4}] [expr {$x1 - 4}]
}

# Place core clock, reset and test pins at the south centre
lassign [column_span 2] x0 x1
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend scan_inputs scan_in\[$chain\]
    lappend scan_outputs scan_out\[$chain\]
}
set names [concat $scan_inputs scan_en core_rst_n core_clk test_mode $scan_outputs]
place_edge_pins $names south M5 [expr {$x0 + 8}] [expr {$x1 - 8}]

# Place corrected data and header pins over their lanes
foreach lane {0 1 2 3} {
    lassign [column_span [dict get $lane_column $lane]] x0 x1
    set names [concat [port_names out${lane}_*] [port_names hdr${lane}_*]]
    place_edge_pins $names north M5 [expr {$x0 + 2}] [expr {$x1 - 2}]
}

# Place descriptor and configuration pins at the north centre
lassign [column_span 2] x0 x1
set names [concat [port_names desc_*] [port_names cfg_*]]
place_edge_pins $names north M5 [expr {$x0 + 2}] [expr {$x1 - 2}]

# Place the pass-through bus across the middle
# The bus crosses the SRAM groups, where only M6 is free for it, so both ends
# are on M6 and span the height of the groups.
set bus_bottom [expr {$group_bottom + 2}]
set bus_top [expr {$group_top - 2}]
place_edge_pins [port_names bus_in_*] west M6 $bus_bottom $bus_top
place_edge_pins [port_names bus_out_*] east M6 $bus_bottom $bus_top

# Check that every pin is placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 3 "pins without a place: [lrange $unplaced 0 9]"
}

# Report the floorplan
set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells %d, %.1f um2 before scan swap, macros %d, %.1f um2" \
    $cell_count $cell_area [llength $macros] $macro_area]
puts $report [format "utilization now %.1f%%, expected when routed %.1f%%" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * ($grown_area + $tap_count * $tap_area + $macro_area) / $core_area}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $flow_dir/2_floorplan.odb
