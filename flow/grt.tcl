# Global routing and repair

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $flow_dir/4_cts.odb

set block [ord::get_db_block]
start_stage route

# Stop on overflow
# Overflow left after global route costs hours in the detailed router, so
# the stage stops instead and keeps the database for a look at the
# congestion map.
proc check_overflow {congestion_report label} {
    global flow_dir
    if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
        set channel [open $congestion_report]
        set markers [regexp -all -line {^violation type} [read $channel]]
        close $channel
        write_db $flow_dir/5_1_grt_overflow.odb
        utl::error FLW 30 "global route left overflow $label ($markers congested regions in $congestion_report),\
            database kept as 5_1_grt_overflow.odb"
    }
    puts "route: no overflow $label"
}

# Time against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Reserve routing capacity
# Most pin access lands on M2 and M3, so they are derated more than the
# upper layers to keep the detailed router's work short.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Route globally
set congestion_report $report_dir/5_1_grt_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 50 -congestion_report_file $congestion_report \
    -allow_congestion -verbose
step_done "global route"
check_overflow $congestion_report "after the first pass"

estimate_parasitics -global_routing
puts "route: at global route, setup WNS [scene_slack max slow] ps at SS, hold WNS [scene_slack min fast] ps at FF"

# Repair slew and capacitance on routed parasitics
# Slew is repaired to 25% under the limit, because the router's estimate
# read up to 30% low against extraction in run 07 (83 pins over 120 ps at
# SS after detailed routing, 5 at global route).
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
step_done "repair_design"

# Repair setup, then hold with the CTS stage's margin
# Every setup pass after a slew repair skips buffer removal, because removing
# buffers undid the slew repair in run 08 (7 buffers removed by its last
# setup pass left one net at 197 ps at SS).
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 12 -max_buffer_percent 10

# Repair slew again
# Timing repair leaves over a hundred nets above the 120 ps limit, so the
# slew pass is run once more.
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
step_done "second slew repair"

# Recover setup after the slew pass, then hold
# The buffers of the second slew pass cost run 05 45 ps of setup, and the
# setup pass after them left hold at -16.7 ps in run 08's first try, so hold
# is repaired once more at the end.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
step_done "timing repair"

# Repair slew last
# Sizing and hold buffers can still leave a pin over the limit, and a slew
# buffer costs less timing than a missed transition.
estimate_parasitics -global_routing
repair_design -slew_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
global_connect
step_done "last slew repair"
check_overflow $congestion_report "after repair"

# Report timing on global-route parasitics
estimate_parasitics -global_routing
set timing_report $report_dir/5_1_grt_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set setup_wns [scene_slack max slow]
set hold_wns [scene_slack min fast]
set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts "route: after repair, setup WNS $setup_wns ps (TNS $setup_tns ps) at SS, hold WNS $hold_wns ps at FF"

# Keep the figures for the route summary
set channel [open $report_dir/5_1_grt_summary.rpt w]
puts $channel [format "setup WNS at SS (global route)   %10s ps" $setup_wns]
puts $channel [format "setup TNS at SS (global route)   %10s ps" $setup_tns]
puts $channel [format "hold WNS at FF (global route)    %10s ps" $hold_wns]
close $channel

write_db $flow_dir/5_1_grt.odb
step_done "global route stage"

