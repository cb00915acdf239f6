# Layout pictures

if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir [file normalize $::env(FLOW_DIR)]
} else {
    set flow_dir [file normalize [file join [file dirname [info script]] .. build flow]]
}
set report_dir $flow_dir/reports
if {[info exists ::env(IMAGE_CHECKPOINT)]} {
    set checkpoint $::env(IMAGE_CHECKPOINT)
} else {
    set checkpoint $flow_dir/4_place.odb
}
set name [file rootname [file tail $checkpoint]]

read_db $checkpoint
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
# Give the area explicitly, because the offscreen window has no size to fit.
set area [list -1 -1 [expr {$die_width + 1}] [expr {[ord::dbu_to_microns [$die dy]] + 1}]]

# Show cells, macros and pins only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Highlight selected" visible true

# Colour cells by unit
# Highlight groups 0 to 7 each have their own colour, so the units are
# matched by the instance path that synthesis kept.
set units {
    {u_lane0\..*}
    {u_lane1\..*}
    {u_lane2\..*}
    {u_lane3\..*}
    {u_(kes_)?solver\..*}
    {u_desc.*|u_cfg.*}
    {u_bus.*}
}
set group 0
foreach pattern $units {
    select -type Inst -name $pattern -highlight $group
    incr group
}

set resolution [expr {$die_width / 1600.0}]
save_image -area $area -resolution $resolution $report_dir/${name}.png
puts "image: $report_dir/${name}.png"

# Show placement density
gui::clear_highlights -1
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -resolution $resolution $report_dir/${name}_density.png
puts "image: $report_dir/${name}_density.png"
