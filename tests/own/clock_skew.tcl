# Clock skew and insertion delay

source [file join [file dirname [info script]] own_common.tcl]
source $root/flow/common.tcl

set database [database_name clock_skew]
load_checkpoint $database
set block [ord::get_db_block]
apply_fault clock_skew

set core_limit [expr {[info exists ::env(CORE_SKEW_PS)] ? $::env(CORE_SKEW_PS) : 50}]
set rx_limit [expr {[info exists ::env(RX_SKEW_PS)] ? $::env(RX_SKEW_PS) : 150}]

# Check that every clock has a tree
# Before clock tree synthesis the clock port drives thousands of clock pins
# directly, so a port net with more than 16 loads means there is no tree.
set treeless {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set net [[$block findBTerm $name] getNet]
    set loads [llength [$net getITerms]]
    puts "clock_skew: $name port drives $loads pins"
    if {$loads > 16} {
        lappend treeless "$name drives $loads pins from its port"
    }
}
if {[llength $treeless]} {
    puts "clock_skew: FAIL, no clock tree ([join $treeless {, }])"
    exit 1
}

# Find the parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock_skew: extracting parasitics from the routing"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $root/build/own/[file rootname [file tail $database]].spef
    write_spef $spef
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
} else {
    puts "clock_skew: estimating parasitics from the placement"
    estimate_parasitics -placement
}

# Time the clocks without derating
# With the derates removed and both corners loaded, a clock pin's latest
# arrival is its slow-corner insertion delay and its earliest the fast one.
unset_timing_derate
set_propagated_clock [all_clocks]

# Collect the SRAM clock pins
# all_registers finds only the read clock (rclk) of each SRAM, because the
# write clock has no register arcs in the macro's view.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[llength [get_property $pin clocks]]} {
                lappend macro_clock_pins $pin
            }
        }
    }
}
puts "clock_skew: [llength $macro_clock_pins] SRAM clock pins"

# Measure insertion delay at each register and SRAM clock pin
# The slow corner uses late arrivals and the fast corner early ones, each for
# every pin alike. report_clock_latency pairs the early minimum with the late
# maximum instead, so its skew reads higher.
puts [format "clock_skew: %-8s %-6s %6s %9s %9s %9s %9s %7s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" limit]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {$name eq "core_clk" ? $core_limit : $rx_limit}]
    set sinks [all_registers -clock $clock -clock_pins]
    foreach pin $macro_clock_pins {
        if {$name in [lmap arriving [get_property $pin clocks] {get_name $arriving}] && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        verdict skew/$name 0 "no register clock pins found"
        continue
    }
    foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
        set delays {}
        set unreached 0
        set earliest ""
        set latest ""
        foreach pin $sinks {
            set delay [get_property $pin $property]
            if {![string is double -strict $delay] || abs($delay) > 1e9} {
                incr unreached
                continue
            }
            if {![llength $delays] || $delay < $low} {
                set low $delay
                set earliest [get_full_name $pin]
            }
            if {![llength $delays] || $delay > $high} {
                set high $delay
                set latest [get_full_name $pin]
            }
            lappend delays $delay
        }
        if {![llength $delays]} {
            verdict skew/$name/$corner 0 "no clock pin is reached"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set skew [expr {$high - $low}]
        puts [format "clock_skew: %-8s %-6s %6d %9.1f %9.1f %9.1f %9.1f %7.1f" \
            $name $corner [llength $delays] $low $mean $high $skew $limit]
        puts "clock_skew:     earliest $earliest, latest $latest"
        verdict skew/$name/$corner [expr {!$unreached && $skew <= $limit}] \
            [format "skew %.1f ps, limit %.1f ps, %d of %d clock pins unreached" $skew $limit $unreached [llength $sinks]]
    }
}

finish clock_skew
