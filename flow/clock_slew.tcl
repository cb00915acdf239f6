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
# placed at their centre. It repeats up to three passes and returns the
# number of changes. The caller tracks the new and resized cells, legalizes
# them and routes their nets. clock_slew_nets names the new leaf buffers'
# nets, which have no extracted parasitics (see flow/clock_trim.tcl).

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

proc clock_slew_pass {sink_limit inner_limit} {
    global clock_slew_buffers
    set block [ord::get_db_block]
    set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set changes 0
    set nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
    foreach net $nets {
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
            puts "clock_slew: [$driver getName] ($master) is a leaf buffer of this repair already, $over left"
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        # A second round numbers its buffers after the first round's
        while {[$block findInst clkbuf_slew_$clock_slew_buffers] ne "NULL"
               || [$block findNet clknet_slew_$clock_slew_buffers] ne "NULL"} {
            incr clock_slew_buffers
        }
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_slew_$clock_slew_buffers]
        set out [odb::dbNet_create $block clknet_slew_$clock_slew_buffers]
        $out setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        lappend ::clock_slew_nets [$out getName]
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        puts "clock_slew: clkbuf_slew_$clock_slew_buffers for the [llength $loads] loads of [$driver getName] ($master), $over"
        incr clock_slew_buffers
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
