# Hold buffer area

source [file join [file dirname [info script]] own_common.tcl]

set database [database_name hold_buffers]
puts "hold_buffers: reading $database"
read_db $database
set block [ord::get_db_block]
apply_fault hold_buffers

# Add up the cell area and the hold buffers
# repair_timing -hold names every buffer that it inserts hold<number>.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "cell"} {
        continue
    }
    set master [$inst getMaster]
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
if {$cell_area == 0.0} {
    puts "hold_buffers: FAIL, no standard cells in $database"
    exit 1
}
puts [format "hold_buffers: cell area %.1f um2, taps, fill and decap left out" $cell_area]
puts [format "hold_buffers: %d hold buffers, %.1f um2" $hold_count $hold_area]
dict for {master count} $hold_masters {
    puts [format "hold_buffers:     %-24s %6d" $master $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_area [expr {$share < 10.0}] [format "hold buffers %.2f%% of cell area, allowed under 10%%" $share]

finish hold_buffers
