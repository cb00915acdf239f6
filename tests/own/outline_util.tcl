# Outline and utilization

source [file join [file dirname [info script]] own_common.tcl]

set database [database_name outline_util]
puts "outline_util: reading $database"
read_db $database
set block [ord::get_db_block]
apply_fault outline_util

# Measure the outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "outline_util: die %.3f x %.3f um, %.3f:1 east-west" $die_width $die_height $aspect]
verdict outline [expr {$aspect >= 1.9 && $aspect <= 2.1}] \
    [format "aspect %.3f, allowed 1.9 to 2.1, long side east-west" $aspect]

# Add up the areas
set area [dict create macro 0.0 fill 0.0 tap 0.0 cell 0.0]
set count [dict create macro 0 fill 0 tap 0 cell 0]
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    dict set area $kind [expr {[dict get $area $kind] + [master_area [$inst getMaster]]}]
    dict incr count $kind
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach kind {cell tap macro fill} label {"standard cells" "taps and endcaps" "macros" "fill and decap (left out)"} {
    puts [format "outline_util: %-28s %8d %12.1f um2" $label [dict get $count $kind] [dict get $area $kind]]
}
puts [format "outline_util: %-28s %8s %12.1f um2" "core" "" $core_area]

# Judge the utilization
# Only a routed database is held to 50% within 3 points. Before routing the
# clock tree and hold buffers are still to come, so a wider band applies.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set stage routed
    set low 47.0
    set high 53.0
} else {
    set stage "not routed"
    set low 42.0
    set high 53.0
}
set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "outline_util: utilization %.2f%% (%s)" $utilization $stage]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f%%, allowed %.0f to %.0f%% for a database that is %s" $utilization $low $high $stage]

finish outline_util
