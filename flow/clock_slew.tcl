# Repair clock slew against the clock targets
# Sign-off holds register and SRAM clock pins to 60 ps at TT, and the ECO
# revision's 90 ps transition limit covers the tree's own pins, while the
# flow's repair sees only the 120 ps limit at SS and FF. Run 17's base
# failed the first with 26 pins at up to 67.2 ps at TT (74.6 ps at SS, behind
# an SRAM wrapper's ICGx8DC that drives 41 registers), and its ECO revision
# resized a clock gate whose output stood at 111 ps at SS, which the frozen
# clock tree forbids. On the failing pins TT read 0.90 to 0.94 times SS.
#
# clock_slew_repair SINK_PS INNER_PS looks at every clock net at SS. Where a
# register or SRAM clock pin is over SINK_PS, or a clock buffer or gate
# input over INNER_PS, the net's driver takes the next size of its family;
# a driver with no larger size gets a BUFx16f leaf buffer for all its loads,
# placed at their centre, or two of them where the loads are spread (see
# below). A leaf buffer of this repair that is still over at its largest
# size keeps the lower or left half of its loads, moves to their centre and
# gives the other half to a new leaf buffer on its own input net, so the
# tree keeps its depth. It repeats up to three passes and returns
# the number of changes. The caller tracks the new, resized and moved cells,
# legalizes them and routes their nets. clock_slew_nets names the nets that
# this repair has made or split, whose extracted parasitics no longer hold
# (see flow/clock_trim.tcl).

set clock_size_steps {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
}
set clock_slew_buffers 0
set clock_slew_nets {}

proc clock_slew_next_size {master} {
    global clock_size_steps
    if {![regexp {^(.+)(_ASAP7_75t_S?L)$} $master -> size flavour]} {
        return ""
    }
    foreach family $clock_size_steps {
        set step [lsearch -exact $family $size]
        if {$step >= 0} {
            set next [lindex $family [expr {$step + 1}]]
            return [expr {$next eq "" ? "" : "$next$flavour"}]
        }
    }
    return ""
}

proc clock_slew_pin {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin]} {
        return ""
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
        return ""
    }
    return $slew
}

# Split a leaf buffer's loads where they are spread
# A leaf buffer at the centre of its loads shortens no wire, so it helps
# only where the driver is far from them. In run 24's base, one BUFx16f took
# the 22 loads of clkbuf_repeater_13 (lane 2's SRAM gates and four leaf
# buffers, 81 um of half-perimeter), which its BUFx24 had driven at 88.9 ps:
# the new net routed at 130 ps, and 110.9 ps once the buffer was a BUFx24,
# so the ECO revision's frozen tree stood over its 90 ps limit. The 40
# registers behind an SRAM wrapper's gate lie within 15 to 22 um and one
# buffer drove them at 58 to 65 ps. Loads spread over more than twice that
# are therefore split in two along the longer side.
set clock_slew_split_um 40.0

# Centre of each load's cell, as {iterm x y}
proc clock_slew_points {iterms} {
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc clock_slew_centre {iterms} {
    set points [clock_slew_points $iterms]
    set sum_x [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    set sum_y [tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]]
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Width and height of the loads' box, in database units
proc clock_slew_box {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Half-perimeter of the loads' box, in um
proc clock_slew_span {iterms} {
    lassign [clock_slew_box [clock_slew_points $iterms]] width height
    return [expr {double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Halves of the loads along the longer side of their box, the lower first
proc clock_slew_halves {iterms} {
    set points [clock_slew_points $iterms]
    lassign [clock_slew_box $points] width height
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Put a BUFx16f leaf buffer on NET for the loads, at their centre
proc clock_slew_buffer {net iterms} {
    global clock_slew_buffers
    set block [ord::get_db_block]
    set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

    # Number a second round's buffers after the first round's
    while {[$block findInst clkbuf_slew_$clock_slew_buffers] ne "NULL"
           || [$block findNet clknet_slew_$clock_slew_buffers] ne "NULL"} {
        incr clock_slew_buffers
    }
    set name clkbuf_slew_$clock_slew_buffers
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set out [odb::dbNet_create $block clknet_slew_$clock_slew_buffers]
    $out setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend ::clock_slew_nets [$out getName]
    lassign [clock_slew_centre $iterms] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr clock_slew_buffers
    return $name
}

proc clock_slew_pass {sink_limit inner_limit} {
    global clock_slew_split_um
    set block [ord::get_db_block]
    set changes 0
    set nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
    foreach net $nets {
        # Skip the nets that this repair has made or split
        # Their routed parasitics no longer hold, and a net that had been
        # split read 104.2 ps on its old wire in a trial on run 24's base.
        if {[$net getName] in $::clock_slew_nets} {
            continue
        }
        set driver ""
        set over ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lappend loads $iterm
            set slew [clock_slew_pin $iterm]
            if {$slew eq ""} {
                continue
            }
            set kind [[[$iterm getInst] getMaster] getName]
            set inner [expr {[string match BUF* $kind] || [string match ICG* $kind]}]
            set limit [expr {$inner ? $inner_limit : $sink_limit}]
            if {$slew > $limit} {
                set over [format "%s %.1f ps" [$iterm getName] $slew]
            }
        }
        if {$over eq "" || $driver eq "" || [[$driver getMaster] isBlock]} {
            continue
        }
        set master [[$driver getMaster] getName]
        set next [clock_slew_next_size $master]
        if {$next ne ""} {
            replace_cell [$driver getName] $next
            puts "clock_slew: [$driver getName] $master -> $next for $over"
            incr changes
            continue
        }
        if {[string match clkbuf_slew_* [$driver getName]]} {
            if {[llength $loads] < 2} {
                puts "clock_slew: [$driver getName] ($master) is a leaf buffer of this repair already, $over left"
                continue
            }
            lassign [clock_slew_halves $loads] kept given
            set name [clock_slew_buffer [[$driver findITerm A] getNet] $given]
            lassign [clock_slew_centre $kept] x y
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            lappend ::clock_slew_nets [$net getName]
            puts "clock_slew: [$driver getName] ($master) keeps [llength $kept] loads, $name takes [llength $given], $over"
            incr changes
            continue
        }
        if {[clock_slew_span $loads] > $clock_slew_split_um} {
            set groups [clock_slew_halves $loads]
        } else {
            set groups [list $loads]
        }
        set names [lmap group $groups {clock_slew_buffer $net $group}]
        puts "clock_slew: [join $names { and }] for the [llength $loads] loads of [$driver getName] ($master), $over"
        incr changes
    }
    return $changes
}

proc clock_slew_repair {sink_limit inner_limit} {
    set changes 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set made [clock_slew_pass $sink_limit $inner_limit]
        puts "clock_slew: pass $pass, $made changes"
        incr changes $made
        if {!$made} {
            break
        }
    }
    return $changes
}
