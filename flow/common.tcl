# Common OpenROAD set-up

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
set report_dir $flow_dir/reports
file mkdir $report_dir

# Pin threads
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
} else {
    set_thread_count 4
}

# Physical views
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeregfile_64x64.lef]

# Liberty by corner
# The kit's SIMPLE libraries carry timing groups on output pins, which STA-1212 reports many times over.
suppress_message STA 1212
# The cell libraries are read ahead of the macro because the first library
# read sets the session's units (ps and fF), and the macro's view is in ns and pF.
set lib_dir $platform_dir/lib/NLDM
set vt_flavours {L SL}
define_corners slow fast
foreach corner {slow fast} pvt {SS FF} {
    foreach flavour $vt_flavours {
        set vt ${flavour}VT
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }

    # The SRAM has a typical view only, so both corners read it and the SDC derates it by 10%.
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

set hold_buffer BUFx2_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

set flow_sdc $root/constraints/bettong_fec.flow.sdc

# Apply cell, parasitic and layer settings after a design is loaded
proc apply_design_settings {} {
    global platform_dir

    # Keep cells from repair
    # DFFHQx4 has no scan twin. The platform's *xp* rule would also bar the HB
    # delay cells, which hold repair needs at the SRAM pins, so those are freed.
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_* */*xp*_ASAP7_75t_* */DFFHQx4_* */DFFLQx4_*}]
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

    # Use the platform's correlated layer values
    source $platform_dir/setRC.tcl

    # Estimate clock wires on M5 to avoid the platform's pessimistic 51 ohm/um
    set_wire_rc -clock -layer M5
}

# Keep signals on M2 to M7 and clocks on M4 to M7
# This needs the routing tracks, so the floorplan calls it after make_tracks.
proc apply_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Load a checkpoint: the synthesized netlist or a stage's database
proc load_checkpoint {checkpoint} {
    global design tech_lef cell_lefs macro_lefs flow_sdc

    puts "loading $checkpoint"
    if {[file extension $checkpoint] eq ".v"} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_verilog $checkpoint
        link_design $design
        apply_design_settings
    } else {
        read_db $checkpoint
        apply_design_settings
        apply_routing_layers
    }

    read_sdc $flow_sdc
}

# Stage progress
# A stage script calls start_stage once, and step_done after each step.
proc start_stage {label} {
    set ::stage_label $label
    set ::stage_start [clock seconds]
}

proc step_done {name} {
    puts [format "%s: %s done at %d s" $::stage_label $name [expr {[clock seconds] - $::stage_start}]]
}

# Worst slack of one scene, in ps
proc scene_slack {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
