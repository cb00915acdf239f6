# ECO hold and transition margins

source [file join [file dirname [info script]] common.tcl]

foreach name {MARGINS_DB MARGINS_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "eco_margins: FAIL, set $name to an existing file"
        exit 1
    }
}
if {[info exists ::env(MARGINS_SDC)]} {
    set margin_sdc [lmap sdc $::env(MARGINS_SDC) {file normalize $sdc}]
} else {
    set margin_sdc [list $flow_sdc $root/constraints/bettong_fec.eco.sdc]
}
if {[info exists ::env(MARGINS_REPORT)]} {
    set margin_report [file normalize $::env(MARGINS_REPORT)]
} else {
    set margin_report $report_dir/eco_margins.rpt
}

# Load the final database
puts "eco_margins: reading $::env(MARGINS_DB)"
read_db $::env(MARGINS_DB)
apply_design_settings
foreach scene {slow fast} {
    puts "eco_margins: reading $::env(MARGINS_SPEF) for $scene"
    read_spef -corner $scene $::env(MARGINS_SPEF)
}
set ::clock_tree_built 1
foreach sdc $margin_sdc {
    puts "eco_margins: reading $sdc"
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Collect endpoints that miss hold under the ECO constraints
# The ECO adds 5 ps of hold uncertainty, so these are the endpoints whose
# base slack is under 5 ps. Endpoint names are taken out at once, because
# the next search frees the path objects of the last one.
set hold_threshold 0
set hold [dict create]
foreach scene {fast slow} {
    set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_threshold \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set found 0
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $hold $endpoint $scene] || $slack < [dict get $hold $endpoint $scene]} {
            if {![dict exists $hold $endpoint $scene]} {
                incr found
            }
            dict set hold $endpoint $scene $slack
        }
    }
    dict set hold_counts $scene $found
    puts "eco_margins: $found endpoints with hold slack under $hold_threshold ps at [dict get {fast FF slow SS} $scene] under the ECO constraints"
}

# Look up each endpoint's setup slack and its other hold slack
proc worst_slack {delay scene pin} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pin]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set rows {}
dict for {endpoint slacks} $hold {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
        set pin [get_ports $endpoint]
    }
    set hold_fast [expr {[dict exists $slacks fast] ? [format %.1f [dict get $slacks fast]] : [worst_slack min fast $pin]}]
    set hold_slow [expr {[dict exists $slacks slow] ? [format %.1f [dict get $slacks slow]] : [worst_slack min slow $pin]}]
    lappend rows [list $endpoint $hold_fast $hold_slow [worst_slack max slow $pin]]
}
set rows [lsort -real -index 1 $rows]

# Count pins over the transition limit
# The flow defines a slow and a fast corner only, so TT is not measured here.
set slew_counts [dict create]
foreach scene {slow fast} {
    set slew_file [file rootname $margin_report]_slew_$scene.rpt
    report_check_types -max_slew -violators -scenes $scene -digits 1 > $slew_file
    set channel [open $slew_file]
    dict set slew_counts $scene [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
    close $channel
    puts "eco_margins: [dict get $slew_counts $scene] pins over the transition limit at [dict get {fast FF slow SS} $scene], see $slew_file"
}

# Write the report
set channel [open $margin_report w]
puts $channel "ECO margins of $::env(MARGINS_DB)"
puts $channel "constraints: [join $margin_sdc {, }]"
puts $channel ""
puts $channel [format "%-48s %8d" "endpoints missing hold at FF" [dict get $hold_counts fast]]
puts $channel [format "%-48s %8d" "endpoints missing hold at SS" [dict get $hold_counts slow]]
puts $channel [format "%-48s %8d" "pins over the transition limit at SS" [dict get $slew_counts slow]]
puts $channel [format "%-48s %8s" "pins over the transition limit at TT" "none"]
puts $channel "(the flow has no typical corner, so TT is not timed here)"
puts $channel [format "%-48s %8d" "pins over the transition limit at FF" [dict get $slew_counts fast]]
puts $channel ""
puts $channel [format "%-64s %10s %10s %10s" endpoint "hold FF" "hold SS" "setup SS"]
foreach row $rows {
    puts $channel [format "%-64s %10s %10s %10s" {*}$row]
}
close $channel
puts "eco_margins: wrote $margin_report"
