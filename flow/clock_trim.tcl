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
# earliest sink then stays within trim_spread of the latest sink of the
# groups that keep their buffers.
#
# Early groups then. Delay buffers go ahead of each leaf driver whose
# earliest sink arrives more than trim_spread ps before the latest sink of
# the whole tree, as many as bring it within that spread while its own
# latest sink stays at or before the tree's.
#
# Both steps leave alone a group whose clock path runs through a net or a
# pin that this session has added: the net of a new buffer of the slew
# repair before this step or of the trim itself, or a load that the late
# step moved onto its feed net. A new net has no extracted parasitics and a
# new pin no node in its net's, so timing reads such a pin at its net's
# driver, without the wire delay and slew that the routed net has. In run 21
# the first round trimmed branches below the slew repair's new buffers that
# read early by that wire: the 20 groups below such a buffer routed 59 to
# 66 ps later than read, against 22 to 28 ps for the 44 others, and set the
# loop's tree 21 ps later. Such groups are left to the next trim, which
# reads them routed; the loop's first round makes the last trim.
#
# Each delay buffer is counted at its own delay, read from the SS Liberty
# table of the delay buffer at the slew that the leaf driver's clock input
# has on the routed extraction, since the buffer takes that input's place
# on the routed feed net. A fixed step of 22 ps served until run 21, whose
# loop placed a delay buffer at the far end of a feed net with 107 ps of
# slew: the buffer took 53 ps, its branch ended 25 ps after the rest of the
# tree, and the routed skew was 63.2 ps at SS. Run 21's 895 delay buffers
# took 26.6 ps on average below 20 ps of input slew, 34 to 38 ps from 40 to
# 70 ps, and 45 to 53 ps above 90 ps, as the table gives.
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

# A trimmed group may end as late as the tree's latest sink. The table's
# delay leaves out the leaf driver's own gain from the sharper slew that the
# delay buffer gives it: on run 21's loop the routed step of the 715 groups
# given one delay buffer came out 6.7 ps under the table at the median, and
# over it for 3 of them, by 5.1 ps at most. A margin of 3 ps left run 22's two earliest groups, lane 3's SRAM
# request gates, 51.3 ps before the tree's latest sink, their 36.8 ps delay
# buffer being 0.1 ps over it.
set trim_late_margin 0.0
set trim_count 0
set clock_trim_nets {}
set clock_trim_master BUFx4_ASAP7_75t_L

# Nets and pins that this session has added, by name: the slew repair's,
# then the trim's own
set clock_trim_new_nets [dict create]
set clock_trim_new_pins [dict create]
if {[info exists clock_slew_nets]} {
    foreach net $clock_slew_nets {
        dict set clock_trim_new_nets $net 1
    }
}

# A second delay buffer in a chain takes the first one's output slew, which
# read 12 to 15 ps at SS on run 21's routed database.
set trim_chain_slew 15.0

# The delay buffer's SS rise delay table, from A to Y: input slews in ps,
# loads in fF and delays in ps, as the kit's Liberty gives them
proc clock_trim_delay_table {} {
    global lib_dir clock_trim_master
    set lib_file $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    if {![file exists $lib_file]} {
        error "clock_trim: no Liberty file $lib_file"
    }
    set channel [open $lib_file rb]
    zlib push gunzip $channel
    set text [read $channel]
    close $channel
    set start [string first "cell ($clock_trim_master)" $text]
    if {$start < 0} {
        error "clock_trim: no cell $clock_trim_master in $lib_file"
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {![regexp {related_pin : "A";.*?cell_rise \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(((?:[^)])*)\);} \
            $cell -> index_1 index_2 values]} {
        error "clock_trim: no A to Y cell_rise table of $clock_trim_master in $lib_file"
    }
    set slews [split [string map {" " ""} $index_1] ,]
    set loads [split [string map {" " ""} $index_2] ,]
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
        lappend rows [split [string map {"\"" "" " " ""} $row] ,]
    }
    if {[llength $rows] != [llength $slews]} {
        error "clock_trim: $clock_trim_master table has [llength $rows] rows for [llength $slews] slews"
    }
    foreach row $rows {
        if {[llength $row] != [llength $loads]} {
            error "clock_trim: $clock_trim_master table row of [llength $row] values for [llength $loads] loads"
        }
        foreach value $row {
            if {![string is double -strict $value]} {
                error "clock_trim: $clock_trim_master table value '$value' is not a number"
            }
        }
    }
    return [list $slews $loads $rows]
}

# Position of a value on a table index: lower entry and fraction, clamped
# to the table's ends
proc clock_trim_index {index value} {
    set last [expr {[llength $index] - 1}]
    if {$value <= [lindex $index 0]} {
        return [list 0 0.0]
    }
    if {$value >= [lindex $index $last]} {
        return [list [expr {$last - 1}] 1.0]
    }
    for {set at 0} {$at < $last} {incr at} {
        set low [lindex $index $at]
        set high [lindex $index [expr {$at + 1}]]
        if {$value <= $high} {
            return [list $at [expr {double($value - $low) / ($high - $low)}]]
        }
    }
}

# Delay of one delay buffer at SS, in ps, for an input slew and a load
proc clock_trim_buffer_delay {slew load} {
    if {![info exists ::clock_trim_table]} {
        set ::clock_trim_table [clock_trim_delay_table]
    }
    lassign $::clock_trim_table slews loads rows
    lassign [clock_trim_index $slews $slew] row row_part
    lassign [clock_trim_index $loads $load] column column_part
    set corner00 [lindex $rows $row $column]
    set corner01 [lindex $rows $row [expr {$column + 1}]]
    set corner10 [lindex $rows [expr {$row + 1}] $column]
    set corner11 [lindex $rows [expr {$row + 1}] [expr {$column + 1}]]
    set low [expr {$corner00 + ($corner01 - $corner00) * $column_part}]
    set high [expr {$corner10 + ($corner11 - $corner10) * $column_part}]
    return [expr {$low + ($high - $low) * $row_part}]
}

# Capacitance of a leaf driver's clock input at SS, in fF
proc clock_trim_input_load {inst input} {
    set master [[$inst getMaster] getName]
    set pin [[$input getMTerm] getName]
    set lib_pins [get_lib_pins -quiet *_SS_*/$master/$pin]
    if {[llength $lib_pins] != 1} {
        error "clock_trim: [llength $lib_pins] SS Liberty pins for $master/$pin"
    }
    set load [get_property [lindex $lib_pins 0] capacitance]
    if {![string is double -strict $load] || $load <= 0.0} {
        error "clock_trim: no SS capacitance for $master/$pin"
    }
    return $load
}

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

# One late step, then two early passes. A delay buffer's input loads its
# feed net less than the leaf driver's input that it replaces, so the
# driver's untrimmed siblings arrive earlier: in run 23's loop the groups of
# lane 0's delimiter search, refused a buffer at 440 ps, routed 14 ps
# earlier once their siblings had theirs, and set the skew at 53.6 ps. Those
# siblings keep their extracted pins, so the second pass reads them as the
# first left them; the groups that the first pass trimmed lie behind its new
# nets and take no more.
proc clock_trim {clock} {
    # Time without derates, as the project's skew check does; the caller
    # reads its constraints again afterwards
    unset_timing_derate
    set changed [clock_trim_late $clock]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set added [clock_trim_early $clock $pass]
        incr changed $added
        if {!$added} {
            break
        }
    }
    return $changed
}

# The first net on a leaf driver's clock path, up through clock buffers,
# inverters and gates, that this session has added or reached by a new pin,
# or an empty string
proc clock_trim_changed_net {inst} {
    global clock_trim_new_nets clock_trim_new_pins
    while {1} {
        set input [clock_trim_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        if {[dict exists $clock_trim_new_nets [$net getName]]
            || [dict exists $clock_trim_new_pins [clock_trim_pin_name $input]]} {
            return [$net getName]
        }
        set upstream ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream [$iterm getInst]
            }
        }
        if {$upstream eq ""} {
            return ""
        }
        set inst $upstream
    }
}

# Whether a group's clock path runs through a net or pin added here, which
# is then noted
proc clock_trim_added_path {driver inst early late} {
    set net [clock_trim_changed_net $inst]
    if {$net eq ""} {
        return 0
    }
    puts [format "clock_trim: %s sinks %.1f to %.1f ps, clock path through net %s added here, left as it is" \
        $driver $early $late $net]
    return 1
}

proc clock_trim_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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

# The timing pin of a leaf driver's clock input, by the driver's timing name
proc clock_trim_timing_input {driver pin_name} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $driver]]
    if {![llength $cell]} {
        set cell [get_cells -quiet $driver]
    }
    set found {}
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        error "clock_trim: no timing pin $pin_name on $driver"
    }
    return [lindex $found 0]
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
    puts [format "clock_trim: late step, %s median sink %.1f ps at SS, groups later than %.1f ps lose a buffer" \
        $clock $::clock_trim_median $cap]

    # Each late group's slowest buffer of its own, where it has one
    set candidates [dict create]
    set kept 0
    dict for {driver figures} $groups {
        lassign $figures early late count
        if {$late <= $cap} {
            continue
        }
        set inst [clock_trim_find $driver]
        if {[clock_trim_added_path $driver $inst $early $late]} {
            incr kept
            continue
        }
        set slowest ""
        set slowest_delay 0
        foreach buffer [clock_trim_chain $inst] {
            set delay [clock_trim_stage_delay $buffer]
            if {$delay ne "" && $delay > $slowest_delay} {
                set slowest $buffer
                set slowest_delay $delay
            }
        }
        if {$slowest eq ""} {
            puts [format "clock_trim: %s sinks %.1f to %.1f ps, no buffer of its own to take out" $driver $early $late]
            incr kept
            continue
        }
        dict set candidates $driver [list $slowest $slowest_delay]
    }

    # The groups that keep their buffers set the tree's latest sink, and a
    # buffer comes out only where its group's earliest sink then stays within
    # trim_spread of it. Against the median alone, run 22's loop took a
    # 32.6 ps buffer out of two SRAM request gates' groups, which then stood
    # 50 ps before the 60 late groups that had no buffer of their own.
    while {1} {
        set tree_late -1e9
        dict for {driver figures} $groups {
            if {![dict exists $candidates $driver]} {
                set tree_late [expr {max($tree_late, [lindex $figures 1])}]
            }
        }
        set floor [expr {$tree_late - $trim_spread}]
        set dropped 0
        dict for {driver candidate} $candidates {
            lassign [dict get $groups $driver] early late count
            lassign $candidate slowest slowest_delay
            if {$early - $slowest_delay < $floor} {
                puts [format "clock_trim: %s sinks %.1f to %.1f ps, taking out %s (%.1f ps) would leave it more than %.1f ps before %.1f ps" \
                    $driver $early $late [$slowest getName] $slowest_delay $trim_spread $tree_late]
                dict unset candidates $driver
                incr kept
                incr dropped
            }
        }
        if {!$dropped} {
            break
        }
    }

    set removed 0
    dict for {driver candidate} $candidates {
        lassign [dict get $groups $driver] early late count
        lassign $candidate slowest slowest_delay
        set name [$slowest getName]
        set input [$slowest findITerm A]
        set output [$slowest findITerm Y]
        set feed [$input getNet]
        set out [$output getNet]
        foreach iterm [$out getITerms] {
            if {$iterm ne $output} {
                $iterm disconnect
                $iterm connect $feed
                dict set ::clock_trim_new_pins [clock_trim_pin_name $iterm] 1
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

proc clock_trim_early {clock pass} {
    global trim_spread trim_late_margin trim_chain_slew trim_count clock_trim_master
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster $clock_trim_master]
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
    puts [format "clock_trim: early pass %d, %s sinks %.1f to %.1f ps at SS, spread %.1f ps, %d leaf drivers" \
        $pass $clock $tree_early $tree_late [expr {$tree_late - $tree_early}] [dict size $groups]]
    set floor [expr {$tree_late - $trim_spread}]
    set cap [expr {$tree_late - $trim_late_margin}]
    set inserted 0
    set trimmed 0
    set short 0
    dict for {driver figures} $groups {
        lassign $figures early late count
        if {$early >= $floor} {
            continue
        }
        set inst [clock_trim_find $driver]
        if {[clock_trim_added_path $driver $inst $early $late]} {
            incr short
            continue
        }
        set input [clock_trim_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            puts "clock_trim: $driver has no clock input, left as it is"
            incr short
            continue
        }
        set input_pin [clock_trim_timing_input $driver [[$input getMTerm] getName]]
        set slew [get_property $input_pin slew_max_rise]
        if {![string is double -strict $slew] || $slew < 0 || $slew > 1e6} {
            error "clock_trim: no slew at the clock input of $driver"
        }

        # Add delay buffers while the group's earliest sink is below the band
        # and its latest sink stays under the cap
        set load [clock_trim_input_load $inst $input]
        set added 0.0
        set stages 0
        set stage_slew $slew
        while {$early + $added < $floor} {
            set delay [clock_trim_buffer_delay $stage_slew $load]
            if {$late + $added + $delay > $cap} {
                break
            }
            set added [expr {$added + $delay}]
            set stage_slew $trim_chain_slew
            incr stages
        }
        if {$stages < 1} {
            puts [format "clock_trim: %s sinks %.1f to %.1f ps, input slew %.1f ps, no room for a %.1f ps delay buffer" \
                $driver $early $late $slew [clock_trim_buffer_delay $slew $load]]
            incr short
            continue
        }
        if {$early + $added < $floor} {
            incr short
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
            dict set ::clock_trim_new_nets [$out getName] 1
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
        puts [format "clock_trim: %s sinks %.1f to %.1f ps, input slew %.1f ps, %d delay buffers, %.1f ps" \
            $driver $early $late $slew $stages $added]
    }
    puts "clock_trim: early pass $pass, $inserted delay buffers ahead of $trimmed leaf drivers, $short drivers not brought within $trim_spread ps"
    return $inserted
}
