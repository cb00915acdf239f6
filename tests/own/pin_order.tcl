# Pin order document against a database

source [file join [file dirname [info script]] own_common.tcl]

set database [database_name pin_order]
if {[info exists ::env(OWN_PIN_ORDER_DOC)] && $::env(OWN_PIN_ORDER_DOC) ne ""} {
    set doc_file $::env(OWN_PIN_ORDER_DOC)
} else {
    set doc_file $root/doc/pin_order.rst
}
if {![file readable $doc_file]} {
    puts "pin_order: FAIL, cannot read $doc_file"
    exit 1
}

puts "pin_order: reading $database"
read_db $database
set block [ord::get_db_block]
apply_fault pin_order
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Locate every signal pin in the database
# A pin's edge is the die edge nearest to the centre of its shape. Centres are
# kept doubled in database units, so that they stay whole numbers.
set die [$block getDieArea]
set actual [dict create]
set shapeless {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || ![llength [[lindex $bpins 0] getBoxes]]} {
        lappend shapeless $name
        continue
    }
    set bpin [lindex $bpins 0]
    set box [$bpin getBBox]
    set x2 [expr {[$box xMin] + [$box xMax] - 2 * [$die xMin]}]
    set y2 [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}]
    set distances [list west $x2 east [expr {2 * [$die dx] - $x2}] \
        south $y2 north [expr {2 * [$die dy] - $y2}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set layers [lsort -unique [lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}]]
    dict set actual $name [list $edge [join $layers /] [expr {$edge in {north south} ? $x2 : $y2}]]
}
puts "pin_order: [dict size $actual] signal pins in the database"
verdict shapes [expr {![llength $shapeless]}] [fault_list [lmap name $shapeless {format "%s has no single shape" $name}]]

# Read the tables of the document
# Each edge has its own section, titled "North edge" and so on, holding one
# simple table whose rows are order, pin, layer and position in um.
puts "pin_order: reading $doc_file"
set channel [open $doc_file]
set doc_lines [split [read $channel] \n]
close $channel
set listed [dict create]
set sequences [dict create]
set rows [dict create]
set problems {}
set edge ""
set rules 0
set number 0
foreach line $doc_lines {
    incr number
    if {[regexp {^(North|South|West|East) edge$} $line -> title]} {
        set edge [string tolower $title]
        if {[dict exists $sequences $edge]} {
            lappend problems "line $number: second $edge section"
        }
        dict set sequences $edge {}
        dict set rows $edge 0
        set rules 0
        continue
    }
    if {$edge eq ""} {
        continue
    }
    if {[regexp {^\s+=+(\s+=+)*\s*$} $line]} {
        incr rules
        continue
    }
    if {$rules != 2 || [string trim $line] eq ""} {
        continue
    }
    dict incr rows $edge
    if {![regexp {^\s+(\d+)\s+``([^`\s]+)``\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s*$} $line -> order name layer position]} {
        lappend problems "line $number: cannot read \"[string trim $line]\""
        continue
    }
    set doubled [expr {$position * 2 * $dbu}]
    if {abs($doubled - round($doubled)) > 1e-6} {
        lappend problems "line $number: $name at $position um is not on the $dbu per um grid"
        continue
    }
    if {$order != [dict get $rows $edge]} {
        lappend problems "line $number: $name numbered $order in the $edge table"
    }
    if {[dict exists $listed $name]} {
        lappend problems "line $number: $name listed twice"
        continue
    }
    dict set listed $name [list $edge $layer [expr {round($doubled)}] $position]
    dict lappend sequences $edge $name
}
foreach edge {north south west east} {
    if {![dict exists $sequences $edge]} {
        lappend problems "no $edge edge section"
    }
}
puts "pin_order: [dict size $listed] pins in the document"
verdict parse [expr {![llength $problems]}] [fault_list $problems]
if {[llength $problems]} {
    finish pin_order
}

# Compare the pins
set missing {}
set extra {}
dict for {name pin} $actual {
    if {![dict exists $listed $name]} {
        lappend missing "$name not listed"
    }
}
dict for {name pin} $listed {
    if {![dict exists $actual $name]} {
        lappend extra "$name listed but not in the database"
    }
}
verdict pins [expr {![llength $missing] && ![llength $extra]}] [fault_list [concat $missing $extra]]

# Compare edge, layer and position of each pin
set wrong_edge {}
set wrong_layer {}
set wrong_position {}
dict for {name pin} $listed {
    if {![dict exists $actual $name]} {
        continue
    }
    lassign $pin edge layer doubled position
    lassign [dict get $actual $name] actual_edge actual_layer actual_doubled
    if {$edge ne $actual_edge} {
        lappend wrong_edge "$name listed $edge, placed $actual_edge"
    }
    if {$layer ne $actual_layer} {
        lappend wrong_layer "$name listed on $layer, placed on $actual_layer"
    }
    if {$doubled != $actual_doubled} {
        lappend wrong_position [format "%s listed at %s um, placed at %.4f um" $name $position [expr {$actual_doubled / (2.0 * $dbu)}]]
    }
}
verdict edges [expr {![llength $wrong_edge]}] [fault_list $wrong_edge]
verdict layers [expr {![llength $wrong_layer]}] [fault_list $wrong_layer]
verdict positions [expr {![llength $wrong_position]}] [fault_list $wrong_position]

# Compare the order along each edge
# Pins at one position are taken in name order, as the generator lists them.
set disorder {}
foreach edge {north south west east} {
    set placed {}
    dict for {name pin} $actual {
        if {[lindex $pin 0] eq $edge} {
            lappend placed [list $name [lindex $pin 2]]
        }
    }
    set expected [lmap pin [lsort -integer -index 1 [lsort -dictionary -index 0 $placed]] {lindex $pin 0}]
    set documented [dict get $sequences $edge]
    puts [format "pin_order: %-5s %4d pins placed, %4d listed" $edge [llength $expected] [llength $documented]]
    set count [expr {min([llength $expected], [llength $documented])}]
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $expected $index] ne [lindex $documented $index]} {
            lappend disorder "$edge pin [expr {$index + 1}] is [lindex $expected $index], listed [lindex $documented $index]"
            break
        }
    }
    if {$index == $count && [llength $expected] != [llength $documented]} {
        lappend disorder "$edge edge has [llength $expected] pins, [llength $documented] listed"
    }
}
verdict order [expr {![llength $disorder]}] [fault_list $disorder]

finish pin_order
