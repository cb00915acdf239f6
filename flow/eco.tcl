# Post-route ECO

source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(ECO_INPUT)] || ![file exists $::env(ECO_INPUT)]} {
    utl::error FLW 40 "eco: set ECO_INPUT to a routed database"
}
set eco_input [file normalize $::env(ECO_INPUT)]
if {[info exists ::env(ECO_OUTPUT)]} {
    set eco_output [file normalize $::env(ECO_OUTPUT)]
} else {
    set eco_output $flow_dir/5_3_eco.odb
}
if {[info exists ::env(ECO_SDC)]} {
    set eco_sdc [lmap sdc $::env(ECO_SDC) {file normalize $sdc}]
} else {
    set eco_sdc [list $flow_sdc]
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Reports and parasitics take the output's name, so that a second round
# keeps the first round's files
set stage [file rootname [file tail $eco_output]]

set stage_start [clock seconds]
proc step_done {name} {
    global stage_start
    puts [format "eco: %s done at %d s" $name [expr {[clock seconds] - $stage_start}]]
}

# Worst slack of one scene, in ps
proc scene_slack {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Count pins over the slew limit in one scene
proc slew_violators {scene report_file} {
    report_check_types -max_slew -violators -scenes $scene -digits 1 > $report_file
    set channel [open $report_file]
    set count [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
    close $channel
    return $count
}

# Read parasitics and constraints
proc time_with {spef} {
    global eco_sdc
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
    set ::clock_tree_built 1
    foreach sdc $eco_sdc {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

proc report_state {label} {
    global report_dir stage
    set setup [scene_slack max slow]
    set hold_fast [scene_slack min fast]
    set hold_slow [scene_slack min slow]
    set slew_slow [slew_violators slow $report_dir/${stage}_${label}_slew_slow.rpt]
    set slew_fast [slew_violators fast $report_dir/${stage}_${label}_slew_fast.rpt]
    puts "eco: $label, setup WNS $setup ps at SS, hold WNS $hold_fast ps at FF and $hold_slow ps at SS,\
        $slew_slow pins over the slew limit at SS and $slew_fast at FF"
    return [list $setup $hold_fast $hold_slow $slew_slow $slew_fast]
}

# Wait for memory before routing
# The ECO's detailed route peaked at 24 GB on four threads on run 08, and
# other runs can share the machine.
proc wait_for_memory {gigabytes} {
    while {1} {
        regexp -line {^Mem:\s+(\S+\s+){5}(\d+)} [exec free -g] -> unused available
        if {$available >= $gigabytes} {
            puts "eco: $available GB available"
            return
        }
        puts "eco: $available GB available, waiting for $gigabytes"
        after 60000
    }
}

# Load the routed database
puts "eco: loading $eco_input"
read_db $eco_input
apply_design_settings
apply_routing_layers
set block [ord::get_db_block]

# Remove fillers
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers} {
    remove_fillers
}
puts "eco: $fillers fillers removed"

# Keep every instance's master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] instances at the start"

# Keep every instance's signal connections
# Repair's pin swaps change neither master nor place, so a round that only
# swapped pins was taken for one that changed nothing and left its input as
# its result (the ECO revision's second loop round of run 19, which had
# brought setup from -2.5 to +3.2 ps by two swaps).
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName]=[$net getName]
        }
    }
    return $pins
}
set start_pins [dict create]
foreach inst [$block getInsts] {
    dict set start_pins [$inst getName] [pin_nets $inst]
}

# Extract the input in a session of its own
# extract_parasitics drops the router's patches from the wires in memory
# (all 214,576 of run 08's routed database), and a detailed route after it
# grew past two million markers in the first ECO attempt on run 08. This
# session therefore only reads the SPEF, from ECO_SPEF when it belongs to
# the input.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set start_spef [file normalize $::env(ECO_SPEF)]
} else {
    set start_spef $flow_dir/${stage}_start.spef
    set extract_script $flow_dir/${stage}_extract.tcl
    set channel [open $extract_script w]
    puts $channel [list read_db $eco_input]
    puts $channel [list define_process_corner -ext_model_index 0 X]
    puts $channel [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    puts $channel [list write_spef $start_spef]
    close $channel
    exec openroad -no_init -no_splash -exit -threads $threads $extract_script >@ stdout 2>@ stderr
}
time_with $start_spef
step_done "start parasitics"

# Report the start
set report_file $report_dir/${stage}_start.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
set start_figures [report_state start]

# Track routing changes from here on
# The global router only routes the nets that change while it tracks them.
# Started after the repairs, as in the first version of this stage, it left
# the four nets of run 10's new slew buffers without guides, so the detailed
# router skipped them and LVS found them open.
global_route -start_incremental

# Estimate changed nets from their Steiner trees
# With the SPEF alone the resizer sees no wire on a net that it changes
# (EST-0027). In the first base trial on run 08 its new buffers then read
# 209 ps after routing against 120. Unchanged nets keep the SPEF.
est::set_parasitics_src placement

# Buffer output ports over the slew limit next to their pins
# An output flop placed away from its pin drives the port's 10 fF load over
# the whole wire. repair_design judges such a net on a Steiner estimate that
# stays under its target, so it leaves the routed net as it is (out2_sob,
# out2_status[1] and out2_eob at 93 to 96 ps through every round of run 26).
# A buffer placed at the pin carries the load, and the long wire then drives
# only its input. BUFx4f drives 10 fF in about 38 ps at SS.
set port_buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set core [$block getCoreArea]
set port_buffers {}
foreach scene {slow fast} {
    set channel [open $report_dir/${stage}_start_slew_$scene.rpt]
    set lines [read $channel]
    close $channel
    set violators [regexp -all -inline -line {^(\S+)[ \t]+[-0-9.]+[ \t]+[-0-9.]+[ \t]+[-0-9.]+[ \t]+\(VIOLATED\)[ \t]*$} $lines]
    if {[llength $violators] / 2 != [regexp -all -line {\(VIOLATED\)\s*$} $lines]} {
        utl::error FLW 45 "eco: unread lines in $report_dir/${stage}_start_slew_$scene.rpt"
    }
    foreach {line name} $violators {
        set port [get_ports -quiet $name]
        if {![llength $port] || [get_property $port direction] ne "output" || $name in $port_buffers} {
            continue
        }
        # Place it on the core's edge beside the pin, for legalization to settle
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set inset [ord::microns_to_dbu 1.0]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $inset)}]
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        insert_buffer -net [get_nets $name] -buffer_cell $port_buffer_cell -location $location \
            -buffer_name port_buffer -net_name port_net
        puts "eco: $name is over the slew limit at [string map {slow SS fast FF} $scene], buffered at $location"
        lappend port_buffers $name
    }
}
puts "eco: [llength $port_buffers] output ports buffered"

# Repair the routed clock tree, where the stage asks for it
# The base revision's first round and the first round of its loop set
# ECO_CLOCK_TRIM to 1; the second works on the first one's routed
# extraction, where the first sees the slew repair's new nets only as
# estimates (in run 18 two such branches routed 10 to 13 ps later). First
# flow/clock_slew.tcl brings register and SRAM clock pins to 58 ps at SS
# (sign-off's 60 ps at TT, which read 0.90 to 0.94 times SS in run 17) and
# the tree's own pins to 85 ps (under the ECO revision's 90 ps, since the
# ECO revision may not change the tree). Then, since the tree stage balanced
# core_clk on placement estimates, flow/clock_trim.tcl takes a delay buffer
# out of the leaf branches that arrive late on the routed database and
# delays those that arrive early. The later rounds and the ECO revision
# leave the tree as it is.
if {[info exists ::env(ECO_CLOCK_TRIM)] && $::env(ECO_CLOCK_TRIM) eq "1"} {
    source [file join [file dirname [info script]] clock_slew.tcl]
    clock_slew_repair 58.0 85.0
    source [file join [file dirname [info script]] clock_trim.tcl]
    clock_trim core_clk
    foreach sdc $eco_sdc {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    step_done "clock trim"
}

# Repair slew and capacitance
# The parasitics are extracted, so the margin only covers the small detours
# that the router takes around new cells.
set slew_margin 10
repair_design -slew_margin $slew_margin
step_done "repair_design"

# Upsize clock drivers over the slew limit
# Not in the ECO revision (ECO_FROZEN_CLOCK), whose tree sign-off freezes.
# repair_design leaves clock nets alone. Under the 90 ps limit of run 08, a
# clock gate's long output wire and a repeater that drives two SRAM clock
# pins (50 fF) were over it. Each such driver takes the next size, which
# keeps the tree's topology, for at most three rounds.
set size_steps {
    BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
    ICGx1 ICGx2 ICGx3 ICGx4 ICGx5
}
set clock_resized [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach scene {slow fast} {
        set slew_report $report_dir/${stage}_clock_slew_$scene.rpt
        report_check_types -max_slew -violators -scenes $scene -digits 1 > $slew_report
        set channel [open $slew_report]
        set lines [read $channel]
        close $channel
        foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $lines] {
            set pin [get_pins -quiet $pin_name]
            if {![llength $pin]} {
                continue
            }
            set net_name [get_full_name [get_nets -of_objects $pin]]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
            }
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] $pin_name
                }
            }
        }
    }
    # The ECO revision's tree is frozen: list the drivers and leave them
    if {[info exists ::env(ECO_FROZEN_CLOCK)] && $::env(ECO_FROZEN_CLOCK) eq "1"} {
        dict for {name pin_name} $drivers {
            puts "eco: $pin_name is slow on a clock net, and $name is left as it is, since the clock tree is frozen"
        }
        break
    }
    set changed 0
    dict for {name pin_name} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)(_ASAP7_75t_S?L)$} $master -> size flavour]} {
            continue
        }
        set step [lsearch -exact $size_steps $size]
        set next [lindex $size_steps [expr {$step + 1}]]
        if {$step < 0 || $next eq "" || [string range $next 0 2] ne [string range $size 0 2]} {
            puts "eco: $pin_name is slow on a clock net, and $name ($master) has no larger size"
            continue
        }
        replace_cell $name $next$flavour
        dict set clock_resized $name $next$flavour
        puts "eco: $name $master -> $next$flavour for $pin_name"
        incr changed
    }
    if {!$changed} {
        break
    }
}
puts "eco: [dict size $clock_resized] clock drivers resized"

# Repair setup, then hold
# Repair stops short of removing buffers, so that no start instance is lost.
# The setup margin is 2 ps unless the stage gives ECO_SETUP_MARGIN:
# flow/eco_loop.sh raises it in its later rounds by what the earlier round
# lost between its estimate and its routed extraction. ECO_SKIP_PIN_SWAP=1
# leaves pin swaps out: in the ECO revision's loop of run 19, three rounds
# in a row found only pin swaps, each taking the worst path to +3.2 ps on
# estimates, and each ended routed at -5.1 to -6.7 ps, below its start.
# A swapped pin's nets lose their extracted wires to a Steiner estimate, so
# a swap is judged against a wire that the router does not build.
set setup_margin 2
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
    if {![string is double -strict $setup_margin] || $setup_margin < 0} {
        utl::error FLW 43 "eco: ECO_SETUP_MARGIN is '$setup_margin', not a slack in ps"
    }
}
set setup_args [list -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100]
set skip_pin_swap 0
if {[info exists ::env(ECO_SKIP_PIN_SWAP)]} {
    set skip_pin_swap $::env(ECO_SKIP_PIN_SWAP)
    if {$skip_pin_swap ni {0 1}} {
        utl::error FLW 44 "eco: ECO_SKIP_PIN_SWAP is '$skip_pin_swap', not 0 or 1"
    }
}
if {$skip_pin_swap} {
    lappend setup_args -skip_pin_swap
}
puts "eco: setup repair with a margin of $setup_margin ps[expr {$skip_pin_swap ? ", without pin swaps" : ""}]"

# Retry setup repair without rebuffering after RSZ-0074
# The rebuffer move builds a net's tree from its global route, and on a net
# that an earlier round rerouted it can find only part of the route and stop
# the session (RSZ-0074, seen in the base's second round of a clean rebuild
# of release 1.0). Sizing, pin swaps and cloning do not read the route.
if {[catch {repair_timing {*}$setup_args} message]} {
    if {![string match *RSZ-0074* $message]} {
        error $message
    }
    puts "eco: setup repair stopped with RSZ-0074, repeated without buffering"
    repair_timing {*}$setup_args -skip_buffering
}
set hold_margin 3
set hold_buffer_percent 3

# Keep setup slack while repairing hold, where the stage asks for it
# In run 12 the ECO revision's second round repaired setup to +2.4 ps on
# estimated wires, and its hold buffers then went on paths with that little
# slack, which ended at -1.5 ps once routed. ECO_HOLD_SETUP_MARGIN keeps that
# much setup slack on every path that gets a hold buffer. Without it, hold
# repair may use all the setup slack, as in the base revision's rounds.
# Where the stage gives it and the round's setup margin is larger, hold
# repair keeps the larger one, so that it does not take back what setup
# repair made for the routing.
set hold_setup_margin 0
if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
    set hold_setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
    if {$hold_setup_margin > 0 && $setup_margin > $hold_setup_margin} {
        set hold_setup_margin $setup_margin
    }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent -skip_buffer_removal
step_done "repair_timing"

# Worst setup slack at SS on the repaired estimate, before routing
# The next loop round compares it with this round's routed extraction.
set setup_estimated [scene_slack max slow]
puts "eco: after repair, setup WNS $setup_estimated ps at SS on estimated wires"

# Find new, resized, moved and reconnected instances
# An instance of the start with its master but a pin on another net is
# reconnected: a pin swap, or a load of a new buffer or of a removed one.
proc count_changes {} {
    global block start_cells start_pins
    set added {}
    set resized {}
    set moved {}
    set reconnected {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $start_cells $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } elseif {[pin_nets $inst] ne [dict get $start_pins $name]} {
            lappend reconnected $inst
        }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $inst
        }
    }
    set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - [llength $added])}]
    return [list $added $resized $moved $removed $reconnected]
}

lassign [count_changes] added resized moved removed reconnected
puts "eco: after repair, [llength $added] instances added, [llength $resized] resized, [llength $moved] moved,\
    $removed removed, [llength $reconnected] reconnected"

# Write the end figures, one key and value a line
proc write_figures {figures added resized moved removed reconnected nets markers} {
    global report_dir stage setup_margin setup_estimated
    set channel [open $report_dir/${stage}_figures.txt w]
    foreach key {setup_wns_ss hold_wns_ff hold_wns_ss slew_pins_ss slew_pins_ff} value $figures {
        puts $channel "$key $value"
    }
    puts $channel "setup_margin $setup_margin"
    puts $channel "setup_estimated_ss $setup_estimated"
    foreach key {added resized moved removed reconnected nets_rerouted drc_markers} \
        value [list $added $resized $moved $removed $reconnected $nets $markers] {
        puts $channel "$key $value"
    }
    close $channel
}

# Leave the database as it came when nothing changed
# The copy is dated now, because make would otherwise find it older than the
# stage's stamp and run the stage again.
if {![llength $added] && ![llength $resized] && ![llength $moved] && !$removed && ![llength $reconnected]} {
    file copy -force $eco_input $eco_output
    file mtime $eco_output [clock seconds]
    file copy -force $start_spef $flow_dir/$stage.spef
    puts "eco: nothing to repair, $eco_output is a copy of the input"
    set channel [open $report_dir/${stage}_summary.rpt w]
    puts $channel "no repair needed, output equal to the input"
    close $channel
    # The output is the input, so its end figures are those of the start
    write_figures $start_figures 0 0 0 0 0 0 -
    step_done "eco stage"
    exit
}

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master location orient
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement -report_file_name $report_dir/${stage}_placement.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/${stage}_check.rpt
step_done "legalization"

# Unroute every net whose pins changed or moved
lassign [count_changes] added resized moved removed reconnected
set touched_nets [dict create]
foreach inst [concat $added $resized $moved $reconnected] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
# The clock trim's feed nets that took a removed buffer's load
if {[info exists clock_trim_nets]} {
    foreach net $clock_trim_nets {
        dict set touched_nets [$net getName] $net
    }
}
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched_nets] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
step_done "global route"

# Route in detail
# A pin that loses its access point stops the router with DRT-1231, also on
# nets that the ECO did not touch. Those nets are unrouted as well and the
# router is run once more, with at most 16 iterations. In run 12 the ECO
# revision's first round reached its last marker count in the fourth
# iteration of that second run, and the 58 iterations after it changed
# nothing; a later round, in a session of its own, cleared those markers.
set drc_report $report_dir/${stage}_drc.rpt
set memory_needed 26
for {set attempt 1} {1} {incr attempt} {
    # Wait only before the first run, because the session keeps the router's
    # memory after a failed one and would wait for itself.
    if {$attempt == 1} {
        wait_for_memory $memory_needed
    }
    utl::teeStringBegin
    set route_args [list -output_drc $drc_report -verbose 1]
    if {$attempt > 1} {
        lappend route_args -droute_end_iter 16
    }
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt > 1 || ![string match *DRT-1231* $message]} {
        error $message
    }
    set access_nets [dict create]
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_log] {
        foreach token [regexp -all -inline {[^\s(),]+} $line] {
            set net [$block findNet $token]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $token -> inst_name term_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
                    set net [[$inst findITerm $term_name] getNet]
                }
            }
            if {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}} {
                dict set access_nets [$net getName] $net
            }
        }
    }
    if {![dict size $access_nets]} {
        error "eco: DRT-1231 names no net that can be unrouted"
    }
    global_route -start_incremental
    dict for {name net} $access_nets {
        puts "eco: unrouting $name for DRT-1231"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}
step_done "detailed route"

# Find nets that the router left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    utl::error FLW 42 "eco: [llength $unrouted] nets have no wire after detailed route: [lrange $unrouted 0 9]"
}
puts "eco: every signal net is routed"

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
if {$markers > 0} {
    utl::warn FLW 41 "the ECO's detailed route left $markers DRC markers, see $drc_report"
}

# Write the database
global_connect
write_db $eco_output
step_done "database"

# Time the result on extracted parasitics
# The database is already written, so the patches that extraction drops
# from memory are kept in the file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set end_spef $flow_dir/$stage.spef
write_spef $end_spef
time_with $end_spef
set end_figures [report_state end]
set report_file $report_dir/${stage}_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report_file

# Keep the figures
set base_count [dict size $start_cells]
set channel [open $report_dir/${stage}_summary.rpt w]
puts $channel [format "%-34s %12s %12s" "" start end]
foreach label {"setup WNS at SS (ps)" "hold WNS at FF (ps)" "hold WNS at SS (ps)" "pins over slew limit at SS" "pins over slew limit at FF"} \
    start $start_figures end $end_figures {
    puts $channel [format "%-34s %12s %12s" $label $start $end]
}
foreach label {added resized moved} list [list $added $resized $moved] {
    puts $channel [format "%-34s %12d %11.2f%%" "instances $label" [llength $list] [expr {100.0 * [llength $list] / $base_count}]]
}
puts $channel [format "%-34s %12s" "setup margin of repair (ps)" $setup_margin]
puts $channel [format "%-34s %12s" "estimated setup WNS at SS (ps)" $setup_estimated]
puts $channel [format "%-34s %12d" "instances removed" $removed]
puts $channel [format "%-34s %12d" "instances reconnected" [llength $reconnected]]
puts $channel [format "%-34s %12d" "nets rerouted" [dict size $touched_nets]]
puts $channel [format "%-34s %12d" "detailed route DRC markers" $markers]
close $channel
write_figures $end_figures [llength $added] [llength $resized] [llength $moved] $removed \
    [llength $reconnected] [dict size $touched_nets] $markers
puts [exec cat $report_dir/${stage}_summary.rpt]
step_done "eco stage"
