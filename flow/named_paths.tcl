# Slack of release 1.0's thinnest paths on a routed database
# Release 1.0's sign-off ended on two kinds of path: setup from a delimiter
# pattern register (cfg_pattern[*]_reg) to the delimiter search's hit
# registers, and hold from the scan port scan_in[13] into the first flop of
# its chain. This report times both on NAMED_DB with NAMED_SPEF at SS and
# FF and the constraints in NAMED_SDC (the flow's by default), and fails
# when a path is not found.

source [file join [file dirname [info script]] common.tcl]

if {![info exists ::env(NAMED_SDC)] || $::env(NAMED_SDC) eq ""} {
    set ::env(NAMED_SDC) $flow_sdc
}
foreach name {NAMED_DB NAMED_SPEF NAMED_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "named_paths: FAIL, set $name"
        exit 1
    }
}
foreach file [concat $::env(NAMED_DB) $::env(NAMED_SPEF) $::env(NAMED_SDC)] {
    if {![file exists $file]} {
        puts "named_paths: FAIL, no file $file"
        exit 1
    }
}

read_db $::env(NAMED_DB)
apply_design_settings
foreach scene {slow fast} {
    read_spef -corner $scene $::env(NAMED_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(NAMED_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set hits [get_pins -quiet -hierarchical *.u_search.*_hits*_reg/D]
set patterns [get_pins -quiet -hierarchical *cfg_pattern*_reg/CLK]
set scan_port {}
foreach port [get_ports -quiet scan_in*] {
    if {[get_full_name $port] eq "scan_in\[13\]"} {
        set scan_port $port
    }
}
set failed 0
file delete -force $::env(NAMED_REPORT).paths
set channel [open $::env(NAMED_REPORT) w]
puts $channel "Release 1.0's thinnest paths on [file tail $::env(NAMED_DB)], extracted parasitics"
puts $channel ""
foreach {label objects} [list "delimiter hit registers" $hits "pattern registers" $patterns "port scan_in\[13\]" $scan_port] {
    if {![llength $objects]} {
        puts $channel "FAIL no $label found"
        set failed 1
    }
}
# Each path is read from report_checks, since get_property of a path's
# start point stopped OpenROAD with signal 11 here
proc report_path {label args} {
    global failed channel
    set path_file $::env(NAMED_REPORT).path
    report_checks {*}$args -digits 1 > $path_file
    set path_channel [open $path_file]
    set text [read $path_channel]
    close $path_channel
    file delete $path_file
    set paths_channel [open $::env(NAMED_REPORT).paths a]
    puts $paths_channel $text
    close $paths_channel
    if {![regexp -line {^Startpoint: (\S+)} $text -> start]
        || ![regexp -line {^Endpoint: (\S+)} $text -> end]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        puts $channel "FAIL $label: no path in the report"
        set failed 1
        return
    }
    puts $channel [format "%-40s %s to %s, slack %+.1f ps" $label $start $end $slack]
}

if {!$failed} {
    report_path "setup at SS, pattern to hit registers" -from $patterns -to $hits -path_delay max -scenes slow
    report_path "hold at FF, from scan_in\[13\]" -from $scan_port -path_delay min -scenes fast
}
close $channel
puts [exec cat $::env(NAMED_REPORT)]
if {$failed} {
    puts "named_paths: FAIL"
    exit 1
}
puts "named_paths: done"
