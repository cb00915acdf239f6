# Trim the routed core_clk skew
# The clock tree stage balances the tree on placement estimates, in whole
# delay buffers of about 22 ps at SS. Routing then moves the arrivals by -24
# to +6 ps, depending on where a branch runs (run 16: its balanced spread of
# 41.8 ps at placement became 53.2 ps routed, against the project's own
# 50 ps). This step reads the arrivals on the routed database's extracted
# parasitics and works on leaf groups, the sinks of one leaf driver (a clock
# buffer or clock gate), in two steps.
#
# Late groups first. The slew repair before this step adds a leaf buffer
# below some drivers, and with it a stage of about 26 ps. In run 18 two such
# branches of the descriptor queue, which the tree stage had balanced with
# a delay buffer of their own, ended 24 to 31 ps after the median sink and
# set the routed skew (48.8 ps at SS), while the trim below could only delay
# the rest of the tree towards them. A group whose latest sink arrives more
# than half of trim_spread after the median sink therefore loses one delay
# buffer of its own: the slowest buffer on the single-load chain above its
# leaf driver, which clocks nothing but that group, as long as the group's
# earliest sink then stays within the band below the cap.
#
# Early groups then. Delay buffers go ahead of each leaf driver whose
# earliest sink arrives more than trim_spread ps before the latest sink of
# the whole tree, as many as bring it within that spread while its own
# latest sink stays trim_late_margin ps before the tree's.
#
# The caller tracks the new cells, legalizes them, routes their nets and the
# nets in clock_trim_nets (which lost a removed buffer and gained its load),
# and reads its constraints again, since the arrivals are read without
# derates.
#
# clock_trim CLOCK returns the number of delay buffers inserted or removed.

# The band is 38 ps wide, 12 ps inside the project's own 50 ps: the ECO
# revision may not change the tree, and its rounds' routing moved single
# sinks by up to 6.5 ps in run 18, while routing the trim's own cells moves
# its groups by a few ps more.
set trim_spread 38.0
set trim_late_margin 3.0
set trim_step 22.0
set trim_count 0
set clock_trim_nets {}

# Earliest and latest SS arrival at each leaf driver's sinks
proc clock_trim_groups {clock} {
    set block [ord::get_db_block]
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
                if {$clock in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
                    lappend sinks $pin
                }
            }
        }
    }
    set groups [dict create]
    set arrivals {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set driver ""
        foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver [get_full_name [get_cells -of_objects $driver_pin]]
        }
        if {$driver eq ""} {
            continue
        }
        lappend arrivals $arrival
        if {[dict exists $groups $driver]} {
            lassign [dict get $groups $driver] early late count
            dict set groups $driver [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [incr count]]
        } else {
            dict set groups $driver [list $arrival $arrival 1]
        }
    }
    set sorted [lsort -real $arrivals]
    set ::clock_trim_median [lindex $sorted [expr {[llength $sorted] / 2}]]
    return $groups
}

# One late step, then two early passes: a trimmed leaf's new buffer changes
# its feed net, whose parasitics are then estimated from the placement, and
# on run 16's routed database that moved some untrimmed siblings up to 10 ps
# earlier.
proc clock_trim {clock} {
    # Time without derates, as the project's skew check does; the caller
    # reads its constraints again afterwards
    unset_timing_derate
    set changed [clock_trim_late $clock]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set added [clock_trim_pass $clock $pass]
        incr changed $added
        if {!$added} {
            break
        }
    }
    return $changed
}

# Delay from a buffer's input to its output at SS, in ps
proc clock_trim_stage_delay {inst} {
    set name [$inst getName]
    set in [get_pins -quiet [list $name/A]]
    set out [get_pins -quiet [list $name/Y]]
    if {![llength $in] || ![llength $out]} {
        return ""
    }
    set delay [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
    if {![string is double -strict $delay] || abs($delay) > 1e6} {
        return ""
    }
    return $delay
}

# A leaf driver's instance, by the name that timing gives it
proc clock_trim_find {driver} {
    set block [ord::get_db_block]
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $driver]]
    }
    if {$inst eq "NULL"} {
        error "clock_trim: no instance $driver in the database"
    }
    return $inst
}

# The clock input of a leaf driver, buffer or gate
proc clock_trim_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# Buffers that clock only one leaf group: up from its driver, through
# buffers and clock gates, for as long as each net has a single load
proc clock_trim_chain {driver_inst} {
    set chain {}
    set inst $driver_inst
    while {1} {
        set input [clock_trim_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        set loads 0
        set upstream ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads != 1 || [llength [$net getBTerms]] || $upstream eq ""} {
            break
        }
        set master [[$upstream getMaster] getName]
        if {[string match BUF* $master]} {
            lappend chain $upstream
        } elseif {![string match ICG* $master]} {
            break
        }
        set inst $upstream
    }
    return $chain
}

# Take one buffer out of each late group's own chain
proc clock_trim_late {clock} {
    global trim_spread
    set groups [clock_trim_groups $clock]
    if {![dict size $groups]} {
        error "clock_trim: no sink of $clock is timed"
    }
    set cap [expr {$::clock_trim_median + $trim_spread / 2.0}]
    set floor [expr {$cap - $trim_spread}]
    puts [format "clock_trim: late step, %s median sink %.1f ps at SS, groups later than %.1f ps lose a buffer" \
        $clock $::clock_trim_median $cap]
    set removed 0
    set kept 0
    dict for {driver figures} $groups {
        lassign $figures early late count
        if {$late <= $cap} {
            continue
        }
        set inst [clock_trim_find $driver]
        set slowest ""
        set slowest_delay 0
        foreach buffer [clock_trim_chain $inst] {
            set delay [clock_trim_stage_delay $buffer]
            if {$delay ne "" && $delay > $slowest_delay} {
                set slowest $buffer
                set slowest_delay $delay
            }
        }
        if {$slowest eq "" || $early - $slowest_delay < $floor} {
            puts [format "clock_trim: %s sinks %.1f to %.1f ps, no buffer of its own to take out" $driver $early $late]
            incr kept
            continue
        }
        set name [$slowest getName]
        set input [$slowest findITerm A]
        set output [$slowest findITerm Y]
        set feed [$input getNet]
        set out [$output getNet]
        foreach iterm [$out getITerms] {
            if {$iterm ne $output} {
                $iterm disconnect
                $iterm connect $feed
            }
        }
        odb::dbInst_destroy $slowest
        odb::dbNet_destroy $out
        lappend ::clock_trim_nets $feed
        incr removed
        puts [format "clock_trim: %s sinks %.1f to %.1f ps, %s (%.1f ps) taken out" \
            $driver $early $late $name $slowest_delay]
    }
    puts "clock_trim: late step, $removed buffers taken out, $kept late groups left as they are"
    return $removed
}

proc clock_trim_pass {clock pass} {
    global trim_spread trim_late_margin trim_step trim_count
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set groups [clock_trim_groups $clock]
    if {![dict size $groups]} {
        error "clock_trim: no sink of $clock is timed"
    }
    set tree_early 1e9
    set tree_late -1e9
    dict for {driver figures} $groups {
        lassign $figures early late count
        set tree_early [expr {min($tree_early, $early)}]
        set tree_late [expr {max($tree_late, $late)}]
    }
    puts [format "clock_trim: pass %d, %s sinks %.1f to %.1f ps at SS, spread %.1f ps, %d leaf drivers" \
        $pass $clock $tree_early $tree_late [expr {$tree_late - $tree_early}] [dict size $groups]]
    set floor [expr {$tree_late - $trim_spread}]
    set inserted 0
    set trimmed 0
    set short 0
    dict for {driver figures} $groups {
        lassign $figures early late count
        if {$early >= $floor} {
            continue
        }
        set needed [expr {int(ceil(($floor - $early) / $trim_step))}]
        set room [expr {int(floor(($tree_late - $trim_late_margin - $late) / $trim_step))}]
        set stages [expr {min($needed, $room)}]
        if {$stages < 1} {
            puts [format "clock_trim: %s sinks %.1f to %.1f ps, no room for a delay buffer" $driver $early $late]
            incr short
            continue
        }
        if {$stages < $needed} {
            incr short
        }
        set inst [clock_trim_find $driver]
        set input [clock_trim_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            puts "clock_trim: $driver has no clock input, left as it is"
            incr short
            continue
        }
        set feed [$input getNet]
        $input disconnect
        for {set index 0} {$index < $stages} {incr index} {
            # A second round numbers its buffers after the first round's
            while {[$block findInst clkbuf_trim_$trim_count] ne "NULL"
                   || [$block findNet clknet_trim_$trim_count] ne "NULL"} {
                incr trim_count
            }
            set buffer [odb::dbInst_create $block $delay_master clkbuf_trim_$trim_count]
            set out [odb::dbNet_create $block clknet_trim_$trim_count]
            $out setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $out
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set feed $out
            incr inserted
            incr trim_count
        }
        $input connect $feed
        incr trimmed
        puts [format "clock_trim: %s sinks %.1f to %.1f ps, %d delay buffers" $driver $early $late $stages]
    }
    puts "clock_trim: pass $pass, $inserted delay buffers ahead of $trimmed leaf drivers, $short drivers not brought within $trim_spread ps"
    return $inserted
}
