# SLVT share

source [file join [file dirname [info script]] own_common.tcl]

set database [database_name slvt_share]
puts "slvt_share: reading $database"
read_db $database
set block [ord::get_db_block]
apply_fault slvt_share

# Count cells by threshold voltage
# Taps, fill and decap are left out, and so are the macros.
set counts [dict create L 0 SL 0 other 0]
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "cell"} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts SL
    } elseif {[string match *_ASAP7_75t_L $master]} {
        dict incr counts L
    } else {
        dict incr counts other
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    puts "slvt_share: FAIL, no standard cells in $database"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, %d LVT, %d SLVT, %d other" $total [dict get $counts L] [dict get $counts SL] [dict get $counts other]]
verdict slvt [expr {$share <= 25.0}] [format "SLVT %.2f%% of cells, allowed 25%%" $share]

finish slvt_share
