# Detailed routing

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $flow_dir/5_1_grt.odb

set block [ord::get_db_block]
start_stage route

# Antennas are only checked after routing, because the kit's LEF has no
# antenna rules and no diode cell to repair with.

# Route in detail
set drc_report $report_dir/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
step_done "detailed route"

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
check_antennas -report_file $report_dir/5_2_route_antenna.rpt
set summary $report_dir/5_route_summary.rpt
file copy -force $report_dir/5_1_grt_summary.rpt $summary
set channel [open $summary a]
puts $channel [format "detailed route DRC markers       %10d" $markers]
close $channel
puts "route: $markers DRC markers after detailed route"

# Keep a routed database even with markers, because make deletes a failed
# stage's target and a rerun of the router costs an hour or more.
if {$markers > 0} {
    utl::warn FLW 31 "detailed route left $markers DRC markers, see $drc_report"
}
write_db $flow_dir/5_route.odb
step_done "route stage"
