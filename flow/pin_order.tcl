# Pin order document

set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir [file normalize $::env(FLOW_DIR)]
} else {
    set flow_dir $root/build/flow
}
if {[info exists ::env(FINAL_ODB)] && $::env(FINAL_ODB) ne ""} {
    set database $::env(FINAL_ODB)
} else {
    set database $flow_dir/6_final.odb
}
if {[info exists ::env(PIN_ORDER_DOC)] && $::env(PIN_ORDER_DOC) ne ""} {
    set doc_file $::env(PIN_ORDER_DOC)
} else {
    set doc_file $root/doc/pin_order.rst
}

# Load the final database
if {![file exists $database]} {
    utl::error FLW 60 "pin_order: no database $database"
}
puts "pin_order: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Locate every signal pin
# A pin's edge is the die edge nearest to the centre of its shape. Positions
# are kept doubled, in database units, so that a centre between two grid
# points stays exact.
set edges {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        utl::error FLW 61 "pin_order: $name has [llength $bpins] pin shapes, expected one"
    }
    set bpin [lindex $bpins 0]
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        utl::error FLW 62 "pin_order: $name is not placed"
    }
    set layers {}
    foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} {
        utl::error FLW 63 "pin_order: $name has shapes on layers {$layers}, expected one layer"
    }
    set box [$bpin getBBox]
    set x2 [expr {[$box xMin] + [$box xMax] - 2 * [$die xMin]}]
    set y2 [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}]
    set distances [list \
        west $x2 east [expr {2 * [$die dx] - $x2}] \
        south $y2 north [expr {2 * [$die dy] - $y2}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set along [expr {$edge in {north south} ? $x2 : $y2}]
    dict lappend edges $edge [list $name [lindex $layers 0] $along]
}

# Sort each edge
# North and south run west to east, west and east run south to north.
dict for {edge pins} $edges {
    dict set edges $edge [lsort -integer -index 2 [lsort -dictionary -index 0 $pins]]
    puts "pin_order: [llength [dict get $edges $edge]] pins on the $edge edge"
}

# Choose the decimals
# Use the fewest decimals that give every position exactly.
set decimals 0
while {$decimals < 6} {
    set exact 1
    dict for {edge pins} $edges {
        foreach pin $pins {
            if {[lindex $pin 2] * 10 ** $decimals % (2 * $dbu) != 0} {
                set exact 0
                break
            }
        }
    }
    if {$exact} {
        break
    }
    incr decimals
}
proc microns {doubled} {
    global dbu decimals
    return [format "%.${decimals}f" [expr {$doubled / (2.0 * $dbu)}]]
}

# Write a simple table of one edge
proc edge_table {caption axis pins} {
    global lines
    set rows {}
    foreach pin $pins {
        lassign $pin name layer along
        lappend rows [list [expr {[llength $rows] + 1}] "``$name``" $layer [microns $along]]
    }
    set headings [list Order Pin Layer "$axis (um)"]
    set widths {}
    foreach column {0 1 2 3} {
        set width [string length [lindex $headings $column]]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    lassign $widths order_width name_width layer_width position_width
    set rule "   [join [lmap width $widths {string repeat = $width}] {  }]"
    lappend lines ".. table:: $caption" "" $rule
    lappend lines [string trimright "   [join [lmap heading $headings width $widths {format %-*s $width $heading}] {  }]"]
    lappend lines $rule
    foreach row $rows {
        lassign $row order name layer position
        lappend lines [format "   %-*s  %-*s  %-*s  %*s" \
            $order_width $order $name_width $name $layer_width $layer $position_width $position]
    }
    lappend lines $rule
}

# Compose the document
set lines {}
lappend lines "Bettong-FEC pin order" "=====================" ""
lappend lines "This list is generated from the final database by ``flow/pin_order.tcl``"
lappend lines "and must not be edited by hand." ""
lappend lines [format "The die is %s x %s um." [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
lappend lines "Each position is the centre of the pin's shape in um, measured from the"
lappend lines "die's south-west corner along the pin's edge. The north and south pins are"
lappend lines "listed from west to east, and the west and east pins, which carry the"
lappend lines "pass-through bus, from south to north. The supply pins are the M9 straps"
lappend lines "and are not listed." ""
lappend lines ".. list-table:: Pins by edge" "   :header-rows: 1" ""
lappend lines "   * - Edge" "     - Pins" "     - Layers" "     - From (um)" "     - To (um)"
foreach edge {north south west east} {
    set pins [dict get $edges $edge]
    if {![llength $pins]} {
        continue
    }
    lappend lines "   * - [string totitle $edge]" "     - [llength $pins]"
    lappend lines "     - [join [lsort -unique [lmap pin $pins {lindex $pin 1}]] {, }]"
    lappend lines "     - [microns [lindex $pins 0 2]]" "     - [microns [lindex $pins end 2]]"
}
foreach edge {north south west east} axis {x x y y} direction {"west to east" "west to east" "south to north" "south to north"} {
    set heading "[string totitle $edge] edge"
    lappend lines "" $heading [string repeat - [string length $heading]] ""
    set pins [dict get $edges $edge]
    if {[llength $pins]} {
        edge_table "[string totitle $edge] pins, $direction" $axis $pins
    } else {
        lappend lines "No pins."
    }
}

# Write the document
# It goes to a temporary file first, so that a failed run leaves the old one.
set temporary $doc_file.new
set channel [open $temporary w]
puts $channel [join $lines \n]
close $channel
file rename -force $temporary $doc_file
puts "pin_order: wrote $doc_file with positions to $decimals decimals"
