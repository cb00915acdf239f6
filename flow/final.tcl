# Fill, extraction and hand-off views

source [file join [file dirname [info script]] common.tcl]

# Load the routed database, after the post-route ECO unless told otherwise
set final_input $flow_dir/5_3_eco.odb
if {[info exists ::env(FINAL_INPUT)]} {
    set final_input [file normalize $::env(FINAL_INPUT)]
}
load_checkpoint $final_input

set block [ord::get_db_block]
start_stage final

# Fill the rows
# The fillers carry only the M1 rails, so they go in after routing without
# touching a wire. The placer fills each gap with fillers of its own Vt
# implant, so both flavours are listed.
set fillers {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_check.rpt
step_done "fill"

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $flow_dir/6_final.v
step_done "database, DEF and netlist"

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
step_done "extraction"

# Time on extracted parasitics
# Both scenes read the one set of rules, which the kit gives for a single corner.
foreach scene {slow fast} {
    read_spef -corner $scene $flow_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set timing_report $report_dir/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set clock_report $report_dir/6_final_clocks.rpt
report_clock_latency -digits 1 > $clock_report
foreach scene {slow fast} {
    report_clock_skew -setup -scenes $scene -digits 1 >> $clock_report
}
foreach delay {max min} scene {slow fast} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "final: worst $delay slack $slack ps at $scene"
}
report_tns -max -digits 1
report_design_area
step_done "timing"

# Stream the layout
# KLayout reads the DEF with every LEF named by its full path, because the
# platform's .lyt counts its own LEF path from the DEF's folder and a wrong
# one loses the vias with only a warning. The SRAM model has no GDS, so its
# cell is allowed to stay empty.
set stream_script $flow_dir/def2stream.py
set channel [open $stream_script w]
puts $channel {import re
import sys
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    print("def2stream: merging " + gds)
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in stream.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print("def2stream: %s has no layout and stays a black box" % cell.name)
        else:
            print("def2stream: ERROR %s has no layout" % cell.name)
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("def2stream: ERROR %s is an orphan cell" % cell.name)
        errors += 1
if errors:
    sys.exit(1)
stream.write(gds_file)
print("def2stream: wrote " + gds_file)
}
close $channel

set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
    -rd def_file=$flow_dir/6_final.def \
    -rd gds_files=[join $gds_files] \
    -rd gds_file=$flow_dir/6_final.gds \
    -rd design=$design \
    -rd allow_empty=fakeregfile_64x64 \
    -r $stream_script >@ stdout 2>@ stderr
step_done "final stage"
