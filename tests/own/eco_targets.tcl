# ECO instance counts and targets

source [file join [file dirname [info script]] own_common.tcl]
source $root/flow/common.tcl

set changed_limit 4.0
set moved_limit 2.0

# Find both databases
foreach name {OWN_BASE_DB OWN_ECO_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "eco_targets: FAIL, set $name to an existing database"
        exit 1
    }
}

# Read the base layout into a database of its own
puts "eco_targets: reading the base $::env(OWN_BASE_DB)"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(OWN_BASE_DB)
set base_block [[$base_db getChip] getBlock]

# Keep every base instance's master and place
# Fill is left out, because the final stage fills each revision afresh.
set base_insts [dict create]
set base_macros [dict create]
foreach inst [$base_block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "fill"} {
        continue
    }
    set place [list [$inst getLocation] [$inst getOrient]]
    dict set base_insts [$inst getName] [list [[$inst getMaster] getName] {*}$place]
    if {$kind eq "macro"} {
        dict set base_macros [$inst getName] $place
    }
}
odb::dbDatabase_destroy $base_db
set base_count [dict size $base_insts]
puts "eco_targets: base has $base_count instances without fill, [dict size $base_macros] of them SRAMs"
if {!$base_count || ![dict size $base_macros]} {
    puts "eco_targets: FAIL, the base database has no instances or no SRAMs"
    exit 1
}

# Load the ECO layout
puts "eco_targets: reading the ECO $::env(OWN_ECO_DB)"
read_db $::env(OWN_ECO_DB)
apply_design_settings
set block [ord::get_db_block]
apply_fault eco_targets

# Compare instances
set added {}
set resized {}
set moved {}
set eco_names [dict create]
set moved_macros {}
set added_masters [dict create]
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "fill"} {
        continue
    }
    set name [$inst getName]
    dict set eco_names $name 1
    if {![dict exists $base_insts $name]} {
        lappend added $name
        dict incr added_masters [[$inst getMaster] getName]
        continue
    }
    lassign [dict get $base_insts $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
        if {$kind eq "macro"} {
            lappend moved_macros $name
        }
    }
}
set removed {}
dict for {name unused} $base_insts {
    if {![dict exists $eco_names $name]} {
        lappend removed $name
    }
}
proc share {count} {
    global base_count
    return [expr {100.0 * $count / $base_count}]
}
foreach label {added resized moved removed} list [list $added $resized $moved $removed] {
    puts [format "eco_targets: %-8s %7d instances, %5.2f%% of the base" $label [llength $list] [share [llength $list]]]
}
dict for {master count} $added_masters {
    puts [format "eco_targets:     added %-24s %6d" $master $count]
}

set changed [expr {[llength $added] + [llength $resized]}]
verdict added_resized [expr {[share $changed] <= $changed_limit}] \
    [format "%d added or resized, %.2f%% of %d base instances, allowed %.0f%%" $changed [share $changed] $base_count $changed_limit]
verdict moved [expr {[share [llength $moved]] <= $moved_limit}] \
    [format "%d moved, %.2f%% of %d base instances, allowed %.0f%%" [llength $moved] [share [llength $moved]] $base_count $moved_limit]

# Check the SRAM placement
set missing_macros {}
dict for {name place} $base_macros {
    if {![dict exists $eco_names $name]} {
        lappend missing_macros $name
    }
}
verdict sram_placement [expr {![llength $moved_macros] && ![llength $missing_macros]}] \
    "[dict size $base_macros] SRAMs, [fault_list [concat $moved_macros $missing_macros]]"

# Count cells by threshold voltage and the hold buffers' area
# The counts follow slvt_share.tcl and hold_buffers.tcl.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "cell"} {
        continue
    }
    set master [$inst getMaster]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
if {!$cells} {
    puts "eco_targets: FAIL, no standard cells in $::env(OWN_ECO_DB)"
    exit 1
}
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$slvt_share <= 25.0}] [format "SLVT %d of %d cells, %.2f%%, allowed 25%%" $slvt $cells $slvt_share]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_area [expr {$hold_share < 10.0}] \
    [format "hold buffers %.1f of %.1f um2, %.2f%% of cell area, allowed under 10%%" $hold_area $cell_area $hold_share]

# Find the parasitics
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    if {![file exists $::env(OWN_SPEF)]} {
        puts "eco_targets: FAIL, no SPEF $::env(OWN_SPEF)"
        exit 1
    }
    set spef $::env(OWN_SPEF)
} else {
    puts "eco_targets: extracting parasitics from the routing"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file mkdir $root/build/own
    set spef $root/build/own/[file rootname [file tail $::env(OWN_ECO_DB)]]_eco.spef
    write_spef $spef
}
foreach scene {slow fast} {
    puts "eco_targets: reading $spef for $scene"
    read_spef -corner $scene $spef
}

# Time setup at SS under the ECO constraints
if {[info exists ::env(OWN_SDC)]} {
    set sdc_files $::env(OWN_SDC)
} else {
    set sdc_files [list $root/constraints/bettong_fec.func.sdc $root/constraints/bettong_fec.eco.sdc]
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
    if {![file exists $sdc]} {
        puts "eco_targets: FAIL, no SDC $sdc"
        exit 1
    }
    puts "eco_targets: reading $sdc"
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "eco_targets: FAIL, no setup path found at SS"
    exit 1
}
set setup_wns [get_property [lindex $paths 0] slack]
set setup_endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
verdict setup_wns [expr {$setup_wns >= 0.0}] [format "setup WNS %.1f ps at SS, at %s" $setup_wns $setup_endpoint]

finish eco_targets
