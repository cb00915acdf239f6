# Hand-off views

set root [file normalize [file join [file dirname [info script]] ..]]
set design bettong_fec

if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir [file normalize $::env(FLOW_DIR)]
} else {
    set flow_dir $root/build/flow
}
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir [file normalize $::env(HANDOFF_DIR)]
} else {
    set handoff_dir $flow_dir/handoff
}
set report_dir $flow_dir/reports
set final_odb $flow_dir/6_final.odb
set final_spef $flow_dir/6_final.spef
set lef_file $handoff_dir/$design.lef
file mkdir $handoff_dir $report_dir

set view $::env(HANDOFF_VIEW)
set view_start [clock seconds]
proc step_done {name} {
    global view view_start
    puts [format "handoff %s: %s done at %d s" $view $name [expr {[clock seconds] - $view_start}]]
}

# Fail on a missing or empty view
proc check_written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        utl::error FLW 40 "handoff: $path is missing or empty"
    }
    puts [format "handoff: wrote %s, %d bytes" $path [file size $path]]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Read the kit's libraries of one corner
# A Liberty view is written with one corner loaded, because
# write_timing_model takes clock-to-output from every loaded corner and the
# fast model would get the slow delays. common.tcl loads both corners, so its
# library list is repeated here, cell libraries first for the units.
proc read_corner_libraries {corner pvt} {
    global platform_dir
    suppress_message STA 1212
    set lib_dir $platform_dir/lib/NLDM
    define_corners $corner
    foreach flavour {L SL} {
        set vt ${flavour}VT
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

switch -glob $view {
    lef {
        # Load the final database
        read_db $final_odb
        set block [ord::get_db_block]
        step_done "database"

        # Write the abstract
        # Each occupied layer gets one obstruction over the whole block, because
        # the routed block's own shapes would run to millions of OBS rectangles.
        write_abstract_lef -bloat_occupied_layers $lef_file
        check_written $lef_file
        step_done "abstract"
    }

    sdc_* {
        set mode [string range $view 4 end]
        set mode_sdc [file normalize $::env(HANDOFF_SDC)]
        set sdc_file $handoff_dir/$design.$mode.sdc

        # Load the final database and its parasitics at both corners
        # Both corners take the one SPEF, because the kit gives a single set of
        # extraction rules.
        source $root/flow/common.tcl
        start_stage "handoff $view"
        read_db $final_odb
        step_done "database"
        foreach scene {slow fast} {
            read_spef -corner $scene $final_spef
        }
        step_done "parasitics"

        # Read the mode's constraints after the tree
        # The port budgets then take a reference pin at the register nearest
        # the mean clock arrival, which write_sdc keeps as a plain pin name.
        set ::clock_tree_built 1
        read_sdc $mode_sdc
        step_done "constraints"

        # Note the arrivals that the budgets count from
        set header [list "# Bettong-FEC mode $mode" ""]
        lappend header "# Written by flow/handoff.tcl from [file tail $mode_sdc] on [file tail $flow_dir]/6_final.odb with its SPEF."
        lappend header "# Port budgets count from the register clock pin named by -reference_pin, the"
        lappend header "# one nearest the clock's mean arrival. The means at that database, in ps:"
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set arrivals {}
            if {[info commands ::clock_arrival::measure] ne ""} {
                lassign [::clock_arrival::measure $clock] name pins means
                dict for {corner seconds} $means {
                    lappend arrivals [format "%s %.1f" $corner [sta::time_sta_ui $seconds]]
                }
            }
            lappend header "#   $clock: [join $arrivals {, }]"
        }
        step_done "mean arrivals"

        # Write the constraints as read
        set written $report_dir/7_handoff_sdc_${mode}_written.sdc
        write_sdc -no_timestamp $written
        set text [read_text $written]
        if {[regexp -line {^\s*source\M} $text]} {
            utl::error FLW 48 "handoff: write_sdc left a source command in $written"
        }
        write_text $sdc_file "[join $header \n]\n\n$text"
        check_written $sdc_file

        # Record every signal port's worst slack for the read-back
        set channel [open $report_dir/7_handoff_sdc_${mode}_ports.rpt w]
        set block [ord::get_db_block]
        set ports {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {[[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
                dict set ports $name $port
            }
        }
        foreach name [lsort [dict keys $ports]] {
            set port [dict get $ports $name]
            puts $channel [format "%s %.3f %.3f" $name [get_property $port slack_max] [get_property $port slack_min]]
        }
        close $channel
        step_done "port slacks"
    }

    slow -
    fast {
        set corner $view
        read_corner_libraries $corner [dict get {slow SS fast FF} $corner]
        read_db $final_odb
        step_done "database"

        # Load the corner's parasitics
        set spef $handoff_dir/${design}_$corner.spef
        if {![file exists $spef]} {
            utl::error FLW 46 "handoff: no $spef, copy the final stage's SPEF first"
        }
        read_spef -corner $corner $spef
        step_done "parasitics"

        # Copy the delivered functional SDC without driving cells
        # The model adds the clock port's driving cell to every arc (about
        # 25 ps), so set_driving_cell is left out of this copy.
        set func_sdc $handoff_dir/$design.func.sdc
        set model_sdc $report_dir/7_handoff_${corner}_model.sdc
        set kept [regsub -all -line {^[ \t]*set_driving_cell[^\n]*\n} [read_text $func_sdc] {}]
        if {[regexp {set_driving_cell} $kept]} {
            utl::error FLW 49 "handoff: set_driving_cell left in $model_sdc"
        }
        write_text $model_sdc $kept
        read_sdc $model_sdc
        step_done "constraints"

        # Write the timing model
        # The model is made with the SDC's port delays, loads and derates set
        # aside, so it carries no on-chip variation, the SRAM's 10% included.
        set lib_file $handoff_dir/${design}_$corner.lib
        write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib_file
        check_written $lib_file
        step_done "timing model"
    }

    default {
        utl::error FLW 47 "handoff: unknown view $view, use lef, sdc_MODE, slow or fast"
    }
}
