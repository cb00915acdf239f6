# Clock tree

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $flow_dir/4_place.odb

set block [ord::get_db_block]
start_stage cts

# Lift the SRAM wrappers' clock gates off the tree
# Each SRAM clock pin is driven by a clock gate of its own, and the wrapper's
# address and data registers by two more. The tree builder would treat each
# gate as a register-level sink on a tree of its own, which reaches the root
# apart from the register tree: the macro pin then arrives a gate delay after
# the registers, and at FF the on-chip variation of two whole trees gave the
# macro's 50 ps hold check 30 ps less slack (the first trial of release 1.1).
# Each gate is kept aside with the register nearest to it on the same net,
# and is hung on the net that feeds that register's leaf buffer once the tree
# stands, so that the gate takes a leaf buffer's place. An ICGx1 drives a
# macro pin (25 fF) at about 300 ps at SS, so the gates are sized up: ICGx8DC
# (about 50 ps) for a macro pin and the 40 write registers, ICGx4 for the six
# read address registers.
proc gate_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    return [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
}

proc gate_drives_macro {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set sram_clocks {}
set wrapper_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach pin {wclk rclk} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend sram_clocks [list [$inst getName] $pin]
            set gate ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set gate [$driver getInst]
                }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
                error "cts: [$inst getName]/$pin is not driven by a clock gate"
            }
            dict set wrapper_gates [$gate getName] $gate
        }
    } elseif {[string match ICG* [$master getName]] && [string match *.u_sram.u_*_request_gate.* [$inst getName]]} {
        dict set wrapper_gates [$inst getName] $inst
    }
}

set sram_gates {}
set large_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set small_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
dict for {gate_name gate} $wrapper_gates {
    if {[gate_drives_macro $gate] || [gate_sinks $gate] > 8} {
        $gate swapMaster $large_gate
    } else {
        $gate swapMaster $small_gate
    }
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set gate_x [expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2}]
    set gate_y [expr {([[$gate getBBox] yMin] + [[$gate getBBox] yMax]) / 2}]
    set nearest ""
    set nearest_distance inf
    foreach sink [$clock_net getITerms] {
        set sink_inst [$sink getInst]
        set master [$sink_inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set box [$sink_inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest [list [$sink_inst getName] [[$sink getMTerm] getName]]
        }
    }
    lappend sram_gates [list $gate_name [$clock_net getName] $nearest]
    $clock_iterm disconnect
    puts "cts: $gate_name lifted as [[$gate getMaster] getName], [gate_sinks $gate] sinks"
}
puts "cts: [llength $sram_gates] SRAM wrapper clock gates lifted"

# Build the trees
# Every clock gets its own tree from its port: core_clk from the south centre
# and each rx<n>_clk under its lane's pins. Clock wires are estimated on M5.
# Limit the tree's slew
# Sign-off holds clock pins to 60 ps at typical. The tree builder otherwise
# accepts any slew within the buffers' Liberty limit, and run 05 left leaf
# buffer inputs at 175 ps at typical behind 100 um branches.
configure_cts_characterization -max_slew 80
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 50 \
    -repair_clock_nets \
    -apply_ndr none
step_done "clock_tree_synthesis"

# Hang the SRAM wrappers' clock gates on the register tree
# Each gate is fed from the net that feeds the leaf buffer of its nearest
# register, so the macro pins and the wrapper's registers sit at the other
# registers' depth. A gate whose net reached no register goes back on its own
# net.
foreach entry $sram_gates {
    lassign $entry gate_name net_name nearest
    set clock_iterm [[$block findInst $gate_name] findITerm CLK]
    if {$nearest eq ""} {
        $clock_iterm connect [$block findNet $net_name]
        puts "cts: $gate_name goes back on $net_name"
        continue
    }
    lassign $nearest sink_name sink_pin
    set leaf_net [[[$block findInst $sink_name] findITerm $sink_pin] getNet]
    set feed_net $leaf_net
    foreach leaf_iterm [$leaf_net getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set feed_net [[[$leaf_iterm getInst] findITerm A] getNet]
        }
    }
    $clock_iterm connect $feed_net
    puts "cts: $gate_name hangs on [$feed_net getName]"
}

# Buffer the clock ports
# The tree's root buffer stands up to 90 um from its port, which the port's
# BUFx2 driver cannot drive within the clock slew limit. A buffer at each
# port drives that wire instead and adds the same delay to every sink.
set port_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach clock_port {core_clk rx0_clk rx1_clk rx2_clk rx3_clk} {
    set port_net [$block findNet $clock_port]
    set buffer [odb::dbInst_create $block $port_buffer_master clkbuf_port_$clock_port]
    set net [odb::dbNet_create $block clknet_port_$clock_port]
    $net setSigType CLOCK
    foreach load [$port_net getITerms] {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net

    # Place it just inside the core above the pin
    set port_box [[$block findBTerm $clock_port] getBBox]
    $buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + 2000}]
    $buffer setPlacementStatus PLACED
}

# Split slow clock branches
# The tree builder can leave a branch buffer 100 um from the leaf buffers
# that it drives (run 06: their inputs at 350 ps at SS on global route).
# Where a clock net's loads see more than 60 ps at SS, the loads more than
# 30 um from its driver get a repeater of their own at their centroid.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeaters 0
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach net $clock_nets {
    set driver ""
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            set pin [get_pins -quiet [$iterm getName]]
            if {[llength $pin]} {
                set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
            }
        }
    }
    if {$driver eq "" || $worst_slew <= 60.0} {
        continue
    }
    lassign [inst_centre $driver] driver_x driver_y
    set far_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [inst_centre [$iterm getInst]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 30]} {
            lappend far_loads $iterm
        }
    }
    if {![llength $far_loads]} {
        puts [format "cts: %s sees %.1f ps with no load beyond 30 um" [$net getName] $worst_slew]
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far_loads {
        lassign [inst_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set repeater [odb::dbInst_create $block $repeater_master clkbuf_repeater_$repeaters]
    set repeated_net [odb::dbNet_create $block clknet_repeater_$repeaters]
    $repeated_net setSigType CLOCK
    foreach iterm $far_loads {
        $iterm disconnect
        $iterm connect $repeated_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated_net
    $repeater setLocation [expr {$sum_x / [llength $far_loads]}] [expr {$sum_y / [llength $far_loads]}]
    $repeater setPlacementStatus PLACED
    puts [format "cts: %s sees %.1f ps, %d loads moved to clkbuf_repeater_%d" \
        [$net getName] $worst_slew [llength $far_loads] $repeaters]
    incr repeaters
}
puts "cts: $repeaters clock repeaters"

# Balance the core_clk arrivals
# The tree builder balances the clock gates' subtrees against the register
# tree only coarsely: on run 08's placement the gated groups arrived 375 to
# 450 ps after the port at SS and the register tree 390 to 506 ps. Each branch
# or group of sinks that arrives early gets a chain of delay buffers at its
# input, sized from its latest sink's arrival against one target, in three
# rounds of timing. A branch that arrives late is first moved one level up
# the tree.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Record the tree below a net
# Buffers and clock gates are branches. A dummy load that the builder added
# has no output net and counts as neither a branch nor a sink.
proc walk_tree {net} {
    global tree_children tree_sinks tree_input tree_parent
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [$master getName]
        if {![$master isBlock] && ([string match BUF* $kind] || [string match ICG* $kind])
            && [[$iterm getMTerm] getName] in {A CLK}} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
                lappend children $inst
                set tree_input($inst) $iterm
                set tree_parent($inst) $net
                walk_tree $out
            }
            continue
        }
        lappend sinks $iterm
    }
    set tree_children($net) $children
    set tree_sinks($net) $sinks
}

# Find the latest and earliest sink arrival at SS below each net
proc sink_arrival {iterm} {
    set arrival [get_property [get_pins -quiet [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc subtree_arrivals {net} {
    global tree_children tree_sinks branch_arrivals direct_late
    set late -1e9
    set early 1e9
    set direct -1e9
    foreach iterm $tree_sinks($net) {
        set arrival [sink_arrival $iterm]
        if {$arrival ne ""} {
            set direct [expr {max($direct, $arrival)}]
            set early [expr {min($early, $arrival)}]
        }
    }
    set direct_late($net) $direct
    set late $direct
    foreach inst $tree_children($net) {
        lassign [subtree_arrivals [output_net $inst]] branch_late branch_early
        set branch_arrivals($inst) [list $branch_late $branch_early]
        set late [expr {max($late, $branch_late)}]
        set early [expr {min($early, $branch_early)}]
    }
    return [list $late $early]
}

# Put a chain of delay buffers ahead of some loads of a net
# The last buffer of a chain ahead of a group of registers is a BUFx8, as the
# tree's leaf buffers are, because a BUFx4 with twenty flops to drive is far
# slower than the 22 ps step and lands the group late (run 09's tree stage).
proc insert_delay {net loads count location {last_master ""}} {
    global block delay_master delay_cells
    foreach iterm $loads {
        $iterm disconnect
    }
    set feed $net
    for {set index 0} {$index < $count} {incr index} {
        set master $delay_master
        if {$index == $count - 1 && $last_master ne ""} {
            set master $last_master
        }
        set buffer [odb::dbInst_create $block $master clkbuf_delay_$delay_cells]
        set out [odb::dbNet_create $block clknet_delay_$delay_cells]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        $buffer setLocation [lindex $location 0] [lindex $location 1]
        $buffer setPlacementStatus PLACED
        set feed $out
        incr delay_cells
    }
    foreach iterm $loads {
        $iterm connect $feed
    }
}

# Delay every early branch and every early group of direct sinks
proc place_delays {net shift target} {
    global tree_children tree_sinks tree_input branch_arrivals direct_late delay_step
    global group_master delay_margin removed_delays
    set count 0
    if {$direct_late($net) > 0.0} {
        set count [expr {int(floor(($target - $delay_margin - $direct_late($net) - $shift) / $delay_step))}]
    }
    if {$count >= 1 && [llength $tree_children($net)]} {
        insert_delay $net $tree_sinks($net) $count [[[lindex $tree_sinks($net) 0] getInst] getLocation] $group_master
    }
    foreach inst $tree_children($net) {
        lassign $branch_arrivals($inst) late early

        # Take out a delay buffer that a branch overshot with
        if {[string match clkbuf_delay_* [$inst getName]] && $late + $shift > $target + $delay_step / 2} {
            set out [output_net $inst]
            foreach iterm [$out getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed_delays
            continue
        }

        set count 0
        if {$late > 0.0} {
            set count [expr {int(floor(($target - $delay_margin - $late - $shift) / $delay_step))}]
        }
        set added 0
        if {$count >= 1} {
            insert_delay $net [list $tree_input($inst)] $count [$inst getLocation]
            set added [expr {$count * $delay_step}]
        }
        place_delays [output_net $inst] [expr {$shift + $added}] $target
    }
}

proc read_tree {root_net} {
    global tree_children tree_sinks tree_input tree_parent branch_arrivals direct_late
    unset -nocomplain tree_children tree_sinks tree_input tree_parent branch_arrivals direct_late
    estimate_parasitics -placement
    walk_tree $root_net
    return [subtree_arrivals $root_net]
}

# Choose the target
# The target is the 99.5th percentile of the register arrivals, so that a
# few late sinks do not set it for the whole tree.
unset_timing_derate
set root_net [[$block findBTerm core_clk] getNet]
read_tree $root_net
set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    get_property $pin arrival_max_rise
}]]
set balance_target [lindex $arrivals [expr {int([llength $arrivals] * 0.995)}]]

# Move late leaf branches up the tree
# A leaf branch more than 15 ps beyond the target is fed from its parent's
# input net instead, which saves a buffer and its wire. This is repeated up to
# three levels.
set moved_up 0
set removed_parents 0
for {set level 0} {$level < 3} {incr level} {
    set moves 0
    foreach inst [array names tree_input] {
        lassign $branch_arrivals($inst) late early
        set parent_driver ""
        foreach iterm [$tree_parent($inst) getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent_driver [$iterm getInst]
            }
        }
        if {$late > $balance_target + 15.0 && ![llength $tree_children([output_net $inst])]
            && $parent_driver ne "" && [string match BUF* [[$parent_driver getMaster] getName]]} {
            set iterm $tree_input($inst)
            $iterm disconnect
            $iterm connect [[$parent_driver findITerm A] getNet]
            incr moves

            # Remove the parent once it drives nothing
            set parent_net [output_net $parent_driver]
            if {[llength [$parent_net getITerms]] == 1} {
                odb::dbInst_destroy $parent_driver
                odb::dbNet_destroy $parent_net
                incr removed_parents
            }
        }
    }
    if {!$moves} {
        break
    }
    incr moved_up $moves
    read_tree $root_net
}
puts "cts: $moved_up moves of late leaf branches up the tree, $removed_parents emptied buffers removed"

# Insert the delay buffers
# One BUFx4 stage adds about 22 ps at SS ahead of a clock buffer or a leaf
# group. The count is rounded down with 3 ps to spare, and a delay buffer
# behind which a branch ends more than half a step past the target is taken
# out again in the next round.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_step 22.0
set delay_margin 3.0
set delay_cells 0
set removed_delays 0
for {set round 0} {$round < 4} {incr round} {
    lassign [read_tree $root_net] late early
    puts [format "cts: balance round %d, sinks %.1f to %.1f ps at SS, target %.1f ps, %d delay buffers, %d taken out" \
        $round $early $late $balance_target $delay_cells $removed_delays]
    place_delays $root_net 0.0 $balance_target
}
lassign [read_tree $root_net] late early
puts [format "cts: balanced, sinks %.1f to %.1f ps at SS, %d delay buffers, %d taken out" \
    $early $late $delay_cells $removed_delays]

# Legalize the clock buffers
detailed_placement
global_connect
step_done "clock buffers legalized"

# Time against the built tree
# The port budgets count from the mean arrival at the registers, which the
# SDC can only measure once the tree is built and the clocks propagate.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair, setup WNS [scene_slack max slow] ps at SS, hold WNS [scene_slack min fast] ps at FF"

# Repair slew and capacitance
repair_design
step_done "repair_design"

# Repair setup at SS
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
step_done "setup repair"

# Repair hold at FF
# Hold is met with 12 ps to spare so that the 10 ps hold uncertainty of the
# later ECO leaves the design clean at the fast corner.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
step_done "hold repair"

set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_buffers
        set hold_area [expr {$hold_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $report_dir/4_cts_check.rpt
write_db $flow_dir/4_cts.odb
step_done "detailed placement"

# Report the trees
estimate_parasitics -placement
set clock_report $report_dir/4_cts_clocks.rpt
report_clock_latency -digits 1 > $clock_report
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 1 >> $clock_report
}
report_cts -out_file $report_dir/4_cts_tree.rpt

# Tabulate insertion and spread at the registers
# The latencies are those that the port budgets are measured against.
set clock_table $report_dir/4_cts_latency.rpt
set channel [open $clock_table w]
puts $channel [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner sinks "min ps" "mean ps" "max ps" "spread ps"]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [dict create]
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend times $corner [expr {[sta::time_sta_ui $time]}]
        }
    }
    dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [format "%-10s %-6s %8d %10.1f %10.1f %10.1f %10.1f" \
            $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# List the SRAM clock arrivals beside them
foreach entry $sram_clocks {
    lassign $entry inst_name pin
    set vertex [lindex [[get_pins $inst_name/$pin] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
            puts $channel [format "%-40s %-10s %-6s %10.1f" $inst_name/$pin $clock $corner [sta::time_sta_ui $time]]
        }
    }
}
close $channel

# Report timing
set timing_report $report_dir/4_cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set setup_wns [scene_slack max slow]
set hold_wns [scene_slack min fast]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set summary $report_dir/4_cts_summary.rpt
set channel [open $summary w]
puts $channel [format "setup WNS at SS       %10s ps" $setup_wns]
puts $channel [format "setup TNS at SS       %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold WNS at FF        %10s ps" $hold_wns]
puts $channel [format "hold buffers          %10d" $hold_buffers]
puts $channel [format "hold buffer area      %10.1f um2 (%.1f%% of cell area)" $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $channel [format "cell area with taps   %10.1f um2" $cell_area]
close $channel
foreach file [list $summary $clock_table] {
    set channel [open $file]
    puts [read $channel]
    close $channel
}
step_done "clock tree stage"
