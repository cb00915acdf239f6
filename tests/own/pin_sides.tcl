# Pin sides and order

source [file join [file dirname [info script]] own_common.tcl]

set database [database_name pin_sides]
puts "pin_sides: reading $database"
read_db $database
set block [ord::get_db_block]
apply_fault pin_sides

# Locate every signal pin
# A pin's side is the die edge nearest to the centre of its shape.
set die [$block getDieArea]
set pins {}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
        lappend misplaced "$name has no shape"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    dict set pins $name [list $side [um $x] [um $y] $layer]
}
puts "pin_sides: [dict size $pins] signal pins placed"

# Check the side of each pin and sort it into its group
# Groups are placed by lane, or in the centre between lanes 1 and 2. The test
# pins need only be on the south edge.
set rules {
    {^rx(\d)_}                 south  rx  lane
    {^(core_clk|core_rst_n)$}  south  core centre
    {^(scan_|test_mode$)}      south  test {}
    {^(out|hdr)(\d)_}          north  lane_out lane
    {^(desc_|cfg_)}            north  host centre
    {^bus_in_}                 west   bus_in {}
    {^bus_out_}                east   bus_out {}
}
set groups [dict create]
dict for {name pin} $pins {
    lassign $pin side x y
    set matched 0
    foreach {pattern expected group place} $rules {
        if {![regexp $pattern $name -> first second]} {
            continue
        }
        set matched 1
        if {$side ne $expected} {
            lappend misplaced "$name on the $side edge, not $expected"
        }
        if {$place eq "lane"} {
            set lane [expr {$group eq "rx" ? $first : $second}]
            set group $group$lane
            set place lane$lane
        }
        dict lappend groups $group $name
        dict set group_place $group $place
        break
    }
    if {!$matched} {
        lappend misplaced "$name has no planned edge"
    }
}
verdict sides [expr {![llength $misplaced]}] [fault_list $misplaced]

# Find each lane's column from its SRAMs
set lane_x [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_lane(\d)} [$inst getName] -> lane]} {
        set box [$inst getBBox]
        dict lappend lane_x $lane [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
if {[lsort [dict keys $lane_x]] ne {0 1 2 3}} {
    puts "pin_sides: FAIL, lane SRAMs not found, so the lane columns are unknown"
    exit 1
}
set targets [dict create]
foreach lane {0 1 2 3} {
    set xs [dict get $lane_x $lane]
    dict set targets lane$lane [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
dict set targets centre [expr {([dict get $targets lane1] + [dict get $targets lane2]) / 2}]
dict for {place x} $targets {
    puts [format "pin_sides: %-7s column at x %8.2f um" $place $x]
}

# Measure each group's span along its edge
proc group_span {names} {
    global pins
    set along {}
    foreach name $names {
        lassign [dict get $pins $name] side x y
        lappend along [expr {$side in {north south} ? $x : $y}]
    }
    set mean [expr {[tcl::mathop::+ {*}$along] / [llength $along]}]
    return [list [tcl::mathfunc::min {*}$along] $mean [tcl::mathfunc::max {*}$along]]
}

# Check that each pin sits at its lane or in the centre
set astray {}
dict for {group names} $groups {
    lassign [group_span $names] low mean high
    set place [dict get $group_place $group]
    puts [format "pin_sides: %-8s %4d pins from %8.2f to %8.2f um" $group [llength $names] $low $high]
    if {$place eq ""} {
        continue
    }
    foreach name $names {
        set x [lindex [dict get $pins $name] 1]
        set nearest [lindex [lsort -real -stride 2 -index 1 [dict map {key target} $targets {expr {abs($target - $x)}}]] 0]
        if {$nearest ne $place} {
            lappend astray [format "%s at x %.2f um is nearest %s, planned %s" $name $x $nearest $place]
        }
    }
}
verdict columns [expr {![llength $astray]}] [fault_list $astray]

# Check the order of the groups west to east
# Neighbouring groups must not interleave.
set disorder {}
foreach edge {south north} order {{rx0 rx1 core rx2 rx3} {lane_out0 lane_out1 host lane_out2 lane_out3}} {
    set previous ""
    foreach group $order {
        if {![dict exists $groups $group]} {
            lappend disorder "no $group pins"
            continue
        }
        lassign [group_span [dict get $groups $group]] low mean high
        if {$previous ne "" && $low <= $previous_high} {
            lappend disorder [format "%s starts at %.2f um, west of the end of %s at %.2f um" $group $low $previous $previous_high]
        }
        set previous $group
        set previous_high $high
    }
}
verdict order [expr {![llength $disorder]}] [fault_list $disorder]

# Check that the bus pins are in the middle third of their edges
set off_centre {}
set die_height [um [$die dy]]
foreach group {bus_in bus_out} {
    if {![dict exists $groups $group]} {
        lappend off_centre "no $group pins"
        continue
    }
    lassign [group_span [dict get $groups $group]] low mean high
    if {$mean < $die_height / 3 || $mean > 2 * $die_height / 3} {
        lappend off_centre [format "%s centred at y %.2f um" $group $mean]
    }
}
verdict bus_middle [expr {![llength $off_centre]}] [fault_list $off_centre]

# Write the north and south pin order
set order_file [expr {[info exists ::env(OWN_PIN_ORDER)] ? $::env(OWN_PIN_ORDER) : "$root/build/own/pin_order.txt"}]
file mkdir [file dirname $order_file]
set channel [open $order_file w]
puts $channel "# Bettong-FEC pin order, west to east, from [file tail $database]"
puts $channel [format "# %-5s %5s  %-24s %10s  %s" edge index pin "x (um)" layer]
foreach edge {north south} {
    set edge_pins {}
    dict for {name pin} $pins {
        lassign $pin side x y layer
        if {$side eq $edge} {
            lappend edge_pins [list $name $x $layer]
        }
    }
    set index 0
    foreach entry [lsort -real -index 1 $edge_pins] {
        lassign $entry name x layer
        puts $channel [format "%-7s %5d  %-24s %10.3f  %s" $edge $index $name $x $layer]
        incr index
    }
    puts "pin_sides: $index pins on the $edge edge"
}
close $channel
puts "pin_sides: pin order written to $order_file"

finish pin_sides
