# Trim the routed core_clk skew
# The clock tree stage balances the tree on placement estimates, in whole
# delay buffers of about 22 ps at SS. Routing then moves the arrivals by -24
# to +6 ps, depending on where a branch runs (run 16: its balanced spread of
# 41.8 ps at placement became 53.2 ps routed, against the project's own
# 50 ps). This step reads the arrivals on the routed database's extracted
# parasitics and puts delay buffers ahead of each leaf driver (a clock buffer
# or clock gate) whose earliest sink arrives more than trim_spread ps before
# the latest sink of the whole tree, as many as bring it within that spread
# while its own latest sink stays trim_late_margin ps before the tree's. The
# caller tracks the new cells, legalizes them and routes their nets, and
# reads its constraints again, since the arrivals are read without derates.
#
# clock_trim CLOCK returns the number of delay buffers inserted.

set trim_spread 40.0
set trim_late_margin 3.0
set trim_step 22.0
set trim_count 0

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
        if {[dict exists $groups $driver]} {
            lassign [dict get $groups $driver] early late count
            dict set groups $driver [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [incr count]]
        } else {
            dict set groups $driver [list $arrival $arrival 1]
        }
    }
    return $groups
}

# Two passes: a trimmed leaf's new buffer changes its feed net, whose
# parasitics are then estimated from the placement, and on run 16's routed
# database that moved some untrimmed siblings up to 10 ps earlier.
proc clock_trim {clock} {
    # Time without derates, as the project's skew check does; the caller
    # reads its constraints again afterwards
    unset_timing_derate
    set inserted 0
    for {set pass 1} {$pass <= 2} {incr pass} {
        set added [clock_trim_pass $clock $pass]
        incr inserted $added
        if {!$added} {
            break
        }
    }
    return $inserted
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
        set inst [$block findInst $driver]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $driver]]
        }
        if {$inst eq "NULL"} {
            error "clock_trim: no instance $driver in the database"
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            puts "clock_trim: $driver has no clock input, left as it is"
            incr short
            continue
        }
        set feed [$input getNet]
        $input disconnect
        for {set index 0} {$index < $stages} {incr index} {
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
