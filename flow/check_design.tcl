# Placed design checks

source [file join [file dirname [info script]] common.tcl]

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc first_few {items} {
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown ", and [expr {[llength $items] - 5}] more"
    }
    return $shown
}

# Load the database
if {![info exists ::env(CHECK_DB)]} {
    utl::error FLW 201 "check: set CHECK_DB to the placed database"
}
puts "check: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Put in a fault on request
# A copy in memory is changed, never the file, so that the check can be seen to fail.
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
switch -- $fault {
    "" {}
    macro_moved {
        set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
        set moved [lindex $macros 0]
        set target [[lindex $macros 1] getBBox]
        $moved setPlacementStatus PLACED
        $moved setLocation [$target xMin] [$target yMin]
        puts "check: fault put in, [$moved getName] moved onto [[lindex $macros 1] getName]"
    }
    scan_si_moved {
        set moved ""
        set target ""
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            if {$moved eq "" && [string match u_lane1.u_fifo.entries* [$inst getName]]} {
                set moved $inst
            }
            if {$target eq "" && [string match u_kes.* [$inst getName]]} {
                set target $inst
            }
        }
        set si [$moved findITerm SI]
        [$si getNet] setDoNotTouch 0
        $si disconnect
        $si connect [[$target findITerm QN] getNet]
        puts "check: fault put in, SI of [$moved getName] moved to the QN of [$target getName]"
    }
    scan_end_first_stage - scan_domain_mixed {
        set pattern [expr {$fault eq "scan_end_first_stage" ? "*write_pointer_sync.meta*" : "u_lane0.u_fifo.entries*"}]
        set moved ""
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
                set moved $inst
                break
            }
        }

        # Close the chain over the moved flop
        set before [[$moved findITerm SI] getNet]
        set after [[$moved findITerm QN] getNet]
        foreach iterm [$after getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                $iterm disconnect
                $iterm connect $before
            }
        }
        [$moved findITerm SI] disconnect

        # Hang it between the last flop of chain 0 and scan_out[0]
        set port_net [[$block findBTerm "scan_out\[0\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
            }
        }
        set last [$input getNet]
        $input disconnect
        $input connect $after
        [$moved findITerm SI] connect $last
        puts "check: fault put in, [$moved getName] moved to the end of chain 0"
    }
    pin_side {
        set box [[lindex [[$block findBTerm desc_valid] getBPins] 0] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name desc_valid -layer M5 -location [list $x 0] -force_to_die_boundary
        puts "check: fault put in, desc_valid moved to the south edge"
    }
    default {
        utl::error FLW 202 "check: unknown fault $fault"
    }
}

# Routing layers
# The stored layer range is the one that the placement stage used.
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_level [[$tech findLayer M7] getRoutingLevel]
verdict layers/setting [expr {[$block getMaxRoutingLayer] <= $top_level}] "signals routed on $lowest to $highest"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict layers/pins [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above M7 [first_few $high_pins]"

# Read the constraints
# Every object query is counted, because a pattern that matches nothing gives
# only a warning and leaves its constraint out.
apply_design_settings
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::check_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::check_COMMAND {*}$args]]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $flow_sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::check_$command ::$command
}
verdict sdc/matches [expr {![llength $unmatched]}] "[llength $unmatched] queries match nothing [first_few $unmatched]"

# Unconstrained timing
# The asynchronous reset ports have no input delay, because a set_max_delay bounds them.
set findings [dict create]
foreach {kind flags} {
    input_delay {1 0 0 0 0 0 0}
    output_delay {0 1 0 0 0 0 0}
    clock {0 0 0 1 0 0 0}
    endpoint {0 0 0 0 1 0 0}
    loop {0 0 0 0 0 1 0}
} {
    set names {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$kind eq "input_delay" && [string match *_rst_n $name]} {
                continue
            }
            lappend names $name
        }
    }
    verdict timing/$kind [expr {![llength $names]}] "[llength $names] unconstrained [first_few $names]"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict floorplan/outline [expr {$aspect >= 1.9 && $aspect <= 2.1}] \
    [format "die %.2f x %.2f um, %.2f:1 east-west" $die_width $die_height $aspect]

# Utilization
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict floorplan/utilization [expr {$utilization >= 0.42 && $utilization <= 0.53}] \
    [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area]

# Macro placement
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set illegal {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        lappend illegal "$name not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    } elseif {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend illegal "$name off the placement grid"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros/legal [expr {![llength $illegal]}] "[llength $macros] macros, [llength $illegal] faults [first_few $illegal]"

# Keep-outs
# The halo lives only in the row cuts, so rows must stay 1 um clear of every macro.
set keep_out [ord::microns_to_dbu 1.0]
set crowded {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$row_box yMax]} {
            lappend crowded [$inst getName]
            break
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
verdict macros/keep_out [expr {![llength $crowded] && $soft > 0}] \
    "[llength $crowded] macros with rows within 1 um [first_few $crowded], $soft soft blockages"

# Facing pairs
# Within each lane, macros at the same height form a pair whose pin edges face
# a channel of about 9 um: the western one mirrored (pins east), the eastern
# one upright (pins west).
set lane_macros [dict create]
foreach inst $macros {
    if {[regexp {u_lane(\d+)} [$inst getName] -> lane]} {
        dict lappend lane_macros $lane $inst
    }
}
set pair_faults {}
foreach lane {0 1 2 3} {
    if {![dict exists $lane_macros $lane] || [llength [dict get $lane_macros $lane]] != 4} {
        lappend pair_faults "lane $lane has not four macros"
        continue
    }
    set rows [dict create]
    foreach inst [dict get $lane_macros $lane] {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    dict for {y pair} $rows {
        if {[llength $pair] != 2} {
            lappend pair_faults "lane $lane has [llength $pair] macros at y [um $y]"
            continue
        }
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair] west east
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {[$west getOrient] ni {MY R180} || [$east getOrient] ni {R0 MX}} {
            lappend pair_faults "lane $lane at y [um $y] is [$west getOrient] and [$east getOrient]"
        } elseif {$channel < 7.0 || $channel > 11.0} {
            lappend pair_faults "lane $lane at y [um $y] has a channel of $channel um"
        }
    }
}
verdict macros/facing [expr {![llength $pair_faults]}] "[llength $pair_faults] faults [first_few $pair_faults]"

# Pin sides
# A pin's side is the die edge nearest to its shape.
set side_rules {
    {^(rx\d_|core_clk$|core_rst_n$|scan_|test_mode$)} south
    {^(out\d|hdr\d|desc_|cfg_)} north
    {^bus_in_} west
    {^bus_out_} east
}
set misplaced {}
set lane_x [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $side_rules {
        if {[regexp $pattern $name]} {
            set expected $side
            break
        }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name has no pin shape"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set actual [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$expected eq ""} {
        lappend misplaced "$name has no side rule"
    } elseif {$actual ne $expected} {
        lappend misplaced "$name on $actual, not $expected"
    }
    if {[regexp {^(rx|out|hdr)(\d)_} $name -> group lane]} {
        dict lappend lane_x $group,$lane $x
    }
}
verdict pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] faults [first_few $misplaced]"

# Lane order of the pins
set order_faults {}
foreach group {rx out hdr} {
    set previous ""
    foreach lane {0 1 2 3} {
        if {![dict exists $lane_x $group,$lane]} {
            lappend order_faults "no ${group}${lane} pins"
            continue
        }
        set xs [dict get $lane_x $group,$lane]
        set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        if {$previous ne "" && $mean <= $previous} {
            lappend order_faults "${group}${lane} pins are not east of lane [expr {$lane - 1}]"
        }
        set previous $mean
    }
}
verdict pins/lane_order [expr {![llength $order_faults]}] "[llength $order_faults] faults [first_few $order_faults]"

# Scan flops
# Only reset_sync uses DFFASRHQN, which has no scan twin. Every other flop must be a scan flop with SE driven.
set scan_count 0
set reset_count 0
set plain {}
set loose_enable {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        incr scan_count
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            lappend loose_enable [$inst getName]
        }
    } elseif {[string match DFFASRHQN* $master_name]} {
        incr reset_count
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
verdict scan/flops [expr {$scan_count > 0 && ![llength $plain] && ![llength $loose_enable]}] \
    "$scan_count scan flops, $reset_count reset_sync flops, [llength $plain] other storage cells [first_few $plain], [llength $loose_enable] without SE"

# Scan chains
# Each chain is walked from scan_in[i] through buffers and inverters to the
# SI pin that it feeds, and on from that flop's QN, until it reaches
# scan_out[i]. Chains 0 to 11 shift on core_clk and chain 12 + n on rx<n>_clk.
proc chain_clock {net} {
    global chain_clock_memo
    if {$net eq "NULL"} {
        return unknown
    }
    if {[info exists chain_clock_memo($net)]} {
        return $chain_clock_memo($net)
    }
    set root unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "unknown" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [chain_clock [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set root [chain_clock [[$inst findITerm A] getNet]]
        }
    }
    set chain_clock_memo($net) $root
    return $root
}

# Collect the clocks whose registers reach a data net
proc cone_clocks {net} {
    global cone_memo
    if {$net eq "NULL"} {
        return {}
    }
    if {[info exists cone_memo($net)]} {
        return $cone_memo($net)
    }
    set cone_memo($net) {}
    set clocks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            foreach pin [$inst getITerms] {
                if {[string match -nocase *clk* [[$pin getMTerm] getName]]} {
                    lappend clocks [chain_clock [$pin getNet]]
                }
            }
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            lappend clocks [chain_clock [[$inst findITerm CLK] getNet]]
        } else {
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    set clocks [concat $clocks [cone_clocks [$pin getNet]]]
                }
            }
        }
    }
    set cone_memo($net) [lsort -unique $clocks]
    return $cone_memo($net)
}

# Find the SI pins and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set pins {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend pins $iterm
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $pins $ports]
}

set chain_faults {}
set domain_faults {}
set end_faults {}
set on_chain [dict create]
set lengths [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain < 12 ? "core_clk" : "rx[expr {$chain - 12}]_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] is not connected"
        continue
    }
    set length 0
    set last ""
    set clocks {}
    while 1 {
        lassign [scan_loads $net] pins ports
        if {[llength $pins] > 1} {
            lappend chain_faults "chain $chain forks after [llength $pins] SI pins at flop $length"
            break
        }
        if {![llength $pins]} {
            if {"scan_out\[$chain\]" ni $ports} {
                lappend chain_faults "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
            }
            break
        }
        set last [[lindex $pins 0] getInst]
        if {[dict exists $on_chain $last]} {
            lappend chain_faults "[$last getName] is on chains [dict get $on_chain $last] and $chain"
            break
        }
        dict set on_chain $last $chain
        incr length
        lappend clocks [chain_clock [[$last findITerm CLK] getNet]]
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$last getName], whose QN is not connected"
            break
        }
    }
    dict set lengths $chain $length
    set clocks [lsort -unique $clocks]
    if {$length && $clocks ne [list $expected]} {
        lappend domain_faults "chain $chain shifts on [join $clocks {, }], not $expected"
    }
    if {$last ne ""} {
        set sources [cone_clocks [[$last findITerm D] getNet]]
        set own [chain_clock [[$last findITerm CLK] getNet]]
        if {[llength [lsearch -all -inline -not -exact $sources $own]]} {
            lappend end_faults "chain $chain ends on [$last getName], which captures from [join $sources {, }]"
        }
    }
}
set missing [expr {$scan_count - [dict size $on_chain]}]
if {$missing} {
    lappend chain_faults "$missing scan flops on no chain"
}
verdict chains/connected [expr {![llength $chain_faults]}] \
    "[dict size $on_chain] of $scan_count scan flops on 16 chains, [llength $chain_faults] faults [first_few $chain_faults]"
verdict chains/domains [expr {![llength $domain_faults]}] "[llength $domain_faults] faults [first_few $domain_faults]"
verdict chains/ends [expr {![llength $end_faults]}] \
    "[llength $end_faults] chains end on a flop that captures from another clock [first_few $end_faults]"

# Balance the lengths in each group
# The core chains share one clock and must differ by at most one flop. Each rx
# chain holds its whole domain, and the four lanes must match to within one flop too.
set balance_faults {}
foreach group {core rx} chains {{0 1 2 3 4 5 6 7 8 9 10 11} {12 13 14 15}} {
    set group_lengths [lmap chain $chains {dict get $lengths $chain}]
    set spread [expr {[tcl::mathfunc::max {*}$group_lengths] - [tcl::mathfunc::min {*}$group_lengths]}]
    if {$spread > 1} {
        lappend balance_faults "$group chains differ by $spread flops"
    }
}
verdict chains/balance [expr {![llength $balance_faults]}] \
    "lengths [join [dict values $lengths] { }], [llength $balance_faults] faults [first_few $balance_faults]"

# Supply connections
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict power/pins [expr {![llength $floating]}] "[llength $floating] supply pins unconnected [first_few $floating]"

foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    verdict power/$net [expr {!$failed}] [expr {$failed ? $message : "grid reaches every instance"}]
}

# Cell placement
set failed [catch {check_placement -verbose} message]
verdict placement/legal [expr {!$failed}] [expr {$failed ? $message : "standard cells legal"}]

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all checks passed"
