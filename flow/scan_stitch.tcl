# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set stitch_start [clock milliseconds]
interp recursionlimit {} 10000

set core_chains 12
set rx_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the clock port behind a clock pin
# The trace goes back through buffers, inverters and clock gates (ICG).
# A net that reaches no input port is reported as unknown.
proc clock_root {net} {
    global clock_memo
    if {$net eq "NULL"} {
        return unknown
    }
    if {[info exists clock_memo($net)]} {
        return $clock_memo($net)
    }
    set root unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_memo($net) $root
    return $root
}

proc flop_clock {inst} {
    return [clock_root [[$inst findITerm CLK] getNet]]
}

proc macro_clock {inst} {
    set clocks {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
            lappend clocks [clock_root [$iterm getNet]]
        }
    }
    return [lsort -unique $clocks]
}

# Collect the clock domains that reach a data net
# The cone stops at flops, macros and ports. Ports carry no domain, because
# the asynchronous resets reach logic only through test_mode muxes.
proc source_clocks {net} {
    global source_memo
    if {$net eq "NULL"} {
        return {}
    }
    if {[info exists source_memo($net)]} {
        return $source_memo($net)
    }
    set source_memo($net) {}
    set clocks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set clocks [concat $clocks [macro_clock $inst]]
        } elseif {[$master isSequential] || [$inst findITerm CLK] ne "NULL"} {
            lappend clocks [flop_clock $inst]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set clocks [concat $clocks [source_clocks [$input getNet]]]
                }
            }
        }
    }
    set source_memo($net) [lsort -unique $clocks]
    return $source_memo($net)
}

# Tell whether a flop captures from another clock domain
# Such a flop is taken as a synchronizer's first stage and must not end a
# chain, because the scan_out port would then load it in functional mode.
proc is_first_stage {inst clock} {
    foreach source [source_clocks [[$inst findITerm D] getNet]] {
        if {$source ne $clock} {
            return 1
        }
    }
    return 0
}

# Order flops in a U from the south edge
# The western half is walked north in bands, the eastern half south, so that
# both ends of the chain sit near the scan pins. Bands 1.4 mean flop pitches
# tall gave the shortest wire of the heights tried (1 to 3).
proc u_order {flops} {
    set points {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {([llength $points] + 1) / 2}]
    set ordered {}
    foreach part [list [lrange $points 0 $half-1] [lrange $points $half end]] direction {north south} {
        if {![llength $part]} {
            continue
        }
        set xs [lmap point $part {lindex $point 1}]
        set ys [lmap point $part {lindex $point 2}]
        set x0 [tcl::mathfunc::min {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x0 + 1.0) * ([tcl::mathfunc::max {*}$ys] - $y0 + 1.0))}]
        set band [expr {max(270.0, sqrt($area / [llength $part]) * 1.4)}]
        set bands [dict create]
        foreach point $part {
            dict lappend bands [expr {int(([lindex $point 2] - $y0) / $band)}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "south"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            foreach point $row {
                lappend ordered [lindex $point 0]
            }
        }
    }
    return $ordered
}

# Sort the scan flops by clock
set domains [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend domains [flop_clock $inst] $inst
        incr scan_flops
    }
}
foreach clock [dict keys $domains] {
    if {$clock ni [concat core_clk $rx_clocks]} {
        utl::error FLW 301 "scan stitch: [llength [dict get $domains $clock]] scan flops on clock $clock, which has no chain"
    }
}
puts "scan stitch: $scan_flops scan flops in [dict size $domains] clock domains"

# Cut the core flops into strips
# Equal counts go to 12 strips by x, so that the core chains differ by at
# most one flop, and the strips are dealt to the chains in the order of
# their scan_in pins from west to east.
set chains [dict create]
set core_flops [list]
foreach inst [dict get $domains core_clk] {
    lappend core_flops [list $inst [lindex [$inst getLocation] 0]]
}
set core_flops [lmap entry [lsort -integer -index 1 $core_flops] {lindex $entry 0}]
set pin_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend pin_order [list $chain [$box xMin]]
}
set pin_order [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]
set count [llength $core_flops]
for {set strip 0} {$strip < $core_chains} {incr strip} {
    set first [expr {$strip * $count / $core_chains}]
    set last [expr {($strip + 1) * $count / $core_chains - 1}]
    dict set chains [lindex $pin_order $strip] [list core_clk [u_order [lrange $core_flops $first $last]]]
}

# Give each rx domain a chain of its own
foreach clock $rx_clocks chain {12 13 14 15} {
    set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    if {![llength $flops]} {
        utl::error FLW 302 "scan stitch: no scan flops on $clock"
    }
    dict set chains $chain [list $clock [u_order $flops]]
}

# Keep first stages off the chain ends
set first_stages 0
dict for {chain entry} $chains {
    lassign $entry clock flops
    set flags [lmap inst $flops {is_first_stage $inst $clock}]
    incr first_stages [tcl::mathop::+ {*}$flags]
    set end [expr {[llength $flops] - 1}]
    if {[lindex $flags $end]} {
        set keep [lsearch -exact -integer [lreverse $flags] 0]
        if {$keep < 0} {
            utl::error FLW 303 "scan stitch: chain $chain holds only first stages"
        }
        set index [expr {$end - $keep}]
        set moved [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $moved]]
        puts "scan stitch: chain $chain ends on [$moved getName] instead of a first stage"
    }
    dict set chains $chain [list $clock $flops]
}
puts "scan stitch: $first_stages flops capture from another clock domain"

# Free the SI pins and remove the shared tie net
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
    }
}
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
}

# Link each SI to the previous flop's QN
set added_cells 0
set report_lines {}
dict for {chain entry} $chains {
    lassign $entry clock flops
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set wire 0
    set last_location {}
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
        set previous [$qn getNet]
        set location [$inst getLocation]
        if {[llength $last_location]} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
    }

    # Drive scan_out from the last QN
    # The RTL ties scan_out low, so its port buffer (or the tie cell itself,
    # when the port is unbuffered) is taken off the constant.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    if {$driver eq "NULL"} {
        utl::error FLW 304 "scan stitch: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
        odb::dbInst_destroy $driver_inst
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $port_net
        [$buffer findITerm A] connect $previous
        incr added_cells
    } else {
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} {
            utl::error FLW 305 "scan stitch: scan_out\[$chain\] is driven by [[$driver_inst getMaster] getName]"
        }
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
        }
    }

    set line [format "%2d %-8s %6d %10.1f %s %s" $chain $clock [llength $flops] \
        [ord::dbu_to_microns $wire] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    lappend report_lines $line
    puts "scan stitch: chain $line"
}

# Connect the supply pins of new buffers
if {$added_cells} {
    global_connect
}

# Write the chain record
set record_dir [expr {[info exists report_dir] ? $report_dir : "."}]
set record [open $record_dir/4_place_scan_chains.rpt w]
puts $record "# chain clock length wire_um first last"
foreach line [lsort -dictionary $report_lines] {
    puts $record $line
}
close $record
puts [format "scan stitch: 16 chains, %d cells added, %.1f s" $added_cells \
    [expr {([clock milliseconds] - $stitch_start) / 1000.0}]]
