# Hand-off view read-back

source [file join [file dirname [info script]] common.tcl]

if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir [file normalize $::env(HANDOFF_DIR)]
} else {
    set handoff_dir $flow_dir/handoff
}
set check $::env(HANDOFF_CHECK)
set fault [expr {[info exists ::env(HANDOFF_FAULT)] ? $::env(HANDOFF_FAULT) : ""}]
set scratch_dir $flow_dir/handoff_fault
set check_start [clock seconds]

proc step_done {name} {
    global check check_start
    puts [format "handoff check %s: %s done at %d s" $check $name [expr {[clock seconds] - $check_start}]]
}

proc fail {detail} {
    global check
    puts "FAIL $check: $detail"
    exit 1
}

proc first_few {items} {
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown ", and [expr {[llength $items] - 5}] more"
    }
    return $shown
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

# Find a view and fail on a missing or empty one
# With HANDOFF_FAULT naming this check, a damaged copy in handoff_fault is
# checked instead, so that the check can be seen to fail.
proc view_file {name} {
    global handoff_dir
    set path $handoff_dir/$name
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    puts "handoff check: reading $path, [file size $path] bytes"
    return $path
}

proc damaged_copy {path edit} {
    global scratch_dir
    file mkdir $scratch_dir
    set copy $scratch_dir/[file tail $path]
    set text [read_text $path]
    set damaged [apply $edit $text]
    if {$damaged eq $text} {
        error "handoff check: the fault $::fault left $path unchanged"
    }
    write_text $copy $damaged
    puts "handoff check: fault put in, checking $copy"
    return $copy
}

# Load the delivered netlist on the kit's cells and the SRAM
proc load_netlist {} {
    global design tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    set netlist [view_file $design.v]
    if {$::fault eq "netlist_truncated"} {
        set netlist [damaged_copy $netlist {{text} {string range $text 0 [expr {[string length $text] / 2}]}}]
    }
    if {[catch {read_verilog $netlist} message]} {
        fail "read_verilog stopped: $message"
    }
    if {[catch {link_design $design} message]} {
        fail "link_design stopped: $message"
    }
    step_done "netlist"
}

# Signal ports of the linked netlist, {name direction}
proc netlist_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
    return $ports
}

# Compare a view's pins with the netlist's ports
proc compare_pins {pins ports kind {supplies {}}} {
    set missing {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned "$name [dict get $pins $name]"
        }
    }
    set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] || $name in $supplies ? [continue] : $name}}]
    if {[llength $missing] || [llength $turned] || [llength $extra]} {
        fail "$kind against [dict size $ports] ports: [llength $missing] missing ([first_few $missing]),\
            [llength $turned] of another direction ([first_few $turned]), [llength $extra] extra ([first_few $extra])"
    }
}

# Record the result for make
proc passed {summary} {
    global check fault report_dir
    puts "PASS $check: $summary"
    if {$fault eq ""} {
        write_text $report_dir/7_handoff_check_$check.rpt "$check: $summary\n"
    }
    step_done "check"
}

switch -glob $check {
    lef {
        load_netlist

        # Read the abstract on the technology
        set lef_file [view_file $design.lef]
        if {$fault eq "lef_pin_removed"} {
            set lef_file [damaged_copy $lef_file {{text} {
                set start [string first "PIN desc_valid\n" $text]
                set end [string first "END desc_valid\n" $text $start]
                string replace $text $start [expr {$end + [string length "END desc_valid"]}]
            }}]
        }
        if {[catch {read_lef $lef_file} message]} {
            fail "read_lef stopped: $message"
        }
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "$lef_file has no macro $design"
        }

        # Compare the pins with the ports
        set pins {}
        set supplies {}
        set shapeless {}
        foreach mterm [$master getMTerms] {
            set boxes 0
            foreach mpin [$mterm getMPins] {
                incr boxes [llength [$mpin getGeometry]]
            }
            if {!$boxes} {
                lappend shapeless [$mterm getName]
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
            } else {
                dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
            }
        }
        compare_pins $pins [netlist_ports] "LEF pins"
        if {[llength $shapeless]} {
            fail "[llength $shapeless] pins without a shape: [first_few $shapeless]"
        }
        if {[llength $supplies] != 2} {
            fail "supply pins [first_few $supplies], expected VDD and VSS"
        }
        set obstructions [llength [$master getObstructions]]
        if {!$obstructions} {
            fail "$lef_file has no obstructions"
        }
        passed [format "%.3f x %.3f um, class %s, %d signal pins as the netlist's ports, %s, %d obstructions" \
            [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
            [$master getType] [dict size $pins] [join [lsort $supplies] " and "] $obstructions]
    }

    liberty_* {
        set corner [string range $check 8 end]
        set pvt [dict get {slow SS fast FF} $corner]
        load_netlist

        # Read the model
        set lib_file [view_file ${design}_$corner.lib]
        if {$fault eq "liberty_pin_renamed"} {
            set lib_file [damaged_copy $lib_file {{text} {regsub {pin\("desc_valid"\)} $text {pin("desc_valid_renamed")}}}]
        }
        if {$fault eq "liberty_other_corner"} {
            set other [dict get {slow fast fast slow} $corner]
            set lib_file [damaged_copy $handoff_dir/${design}_$other.lib [list {text} \
                "string map {${design}_$other ${design}_$corner} \$text"]]
        }
        if {[catch {read_liberty -corner $corner $lib_file} message]} {
            fail "read_liberty stopped: $message"
        }
        set library [get_libs ${design}_$corner]
        set cell [get_lib_cells ${design}_$corner/$design]
        if {$library eq "" || $cell eq ""} {
            fail "$lib_file has no cell ${design}_$corner/$design"
        }

        # Compare the pins with the ports
        set pins {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set members [list $port]
            if {[$port is_bus]} {
                set members {}
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    lappend members [$bits next]
                }
                $bits finish
            }
            foreach member $members {
                dict set pins [get_name $member] [get_property $member direction]
            }
        }
        $ports finish

        # The model lists the supplies as plain input pins, so they are let through.
        compare_pins $pins [netlist_ports] "Liberty pins" {VDD VSS}

        # Check the corner
        # The model must carry the voltage of the kit's own library at its corner.
        set kit_lib [read_text $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${pvt}_nldm_220123.lib]
        regexp {nom_voltage\s*:\s*([0-9.]+)} $kit_lib -> kit_voltage
        if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $lib_file] -> voltage] || $voltage != $kit_voltage} {
            fail "nominal voltage [expr {[info exists voltage] ? $voltage : "missing"}] V, the kit's $pvt libraries have $kit_voltage V"
        }
        set arc_sets [llength [$cell timing_arc_sets]]
        if {!$arc_sets} {
            fail "$lib_file has no timing arcs"
        }
        passed "[dict size $pins] pins, the netlist's ports with VDD and VSS, $arc_sets timing arc sets, $voltage V as the kit's $pvt libraries"
    }

    netlist {
        load_netlist

        # Every instance has a Liberty view at both corners
        set instances [get_cells *]
        set unmapped {}
        set macros 0
        foreach instance $instances {
            set lib_cell [get_property $instance liberty_cell]
            if {$lib_cell eq ""} {
                lappend unmapped [get_full_name $instance]
            } elseif {[get_name $lib_cell] eq "fakeregfile_64x64"} {
                incr macros
            }
        }
        if {[llength $unmapped]} {
            fail "[llength $unmapped] instances without a Liberty cell: [first_few $unmapped]"
        }
        if {$macros != 16} {
            fail "$macros SRAM macros, expected 16"
        }
        passed "[llength $instances] instances linked, $macros SRAM macros, [llength [get_nets *]] nets, [dict size [netlist_ports]] ports"
    }

    spef {
        load_netlist

        # Read each corner's SPEF into its own scene
        set summary {}
        foreach scene {slow fast} {
            set spef [view_file ${design}_$scene.spef]
            if {$fault eq "spef_truncated" && $scene eq "fast"} {
                set spef [damaged_copy $spef {{text} {
                    string range $text 0 [string first "\n*D_NET" $text [expr {[string length $text] / 2}]]
                }}]
            }
            if {[catch {read_spef -name $scene -corner $scene $spef} message]} {
                fail "read_spef stopped on $spef: $message"
            }
            step_done "$scene parasitics"

            # Count unannotated drivers
            # The tree builder's dummy loads drive nothing, so their outputs
            # have no net to annotate. Any other unannotated driver, a port
            # included, fails.
            sta::redirect_string_begin
            report_parasitic_annotation -name $scene -report_unannotated
            set annotation [sta::redirect_string_end]
            if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
                || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
                fail "no annotation report for $scene: $annotation"
            }
            set loaded {}
            foreach line [split $annotation \n] {
                set name [string trim $line]
                if {$name eq "" || [string match Found* $name]} {
                    continue
                }
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    lappend loaded $name
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net in {"" NULL}} {
                    continue
                }
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
                if {[llength $loads]} {
                    lappend loaded $name
                }
            }
            if {[llength $loaded] || $partial} {
                fail "$scene: [llength $loaded] unannotated drivers with loads ([first_few $loaded]), $partial partly annotated"
            }
            lappend summary "$scene $unannotated unannotated drivers without a load"
        }
        passed "every loaded net annotated, [join $summary {, }]"
    }

    sdc_* {
        set mode [string range $check 4 end]
        load_netlist

        # Load the parasitics as the writing session did
        foreach scene {slow fast} {
            read_spef -corner $scene [view_file ${design}_$scene.spef]
        }
        step_done "parasitics"

        # Check that the constraints stand alone
        set sdc_file [view_file $design.$mode.sdc]
        if {$fault eq "sdc_truncated"} {
            set sdc_file [damaged_copy $sdc_file {{text} {
                string range $text 0 [string last "\n" $text [expr {[string length $text] / 2}]]
            }}]
        }
        if {$fault eq "sdc_unmatched"} {
            set sdc_file [damaged_copy $sdc_file {{text} {regsub {get_ports \{desc_valid\}} $text {get_ports {desc_valid_renamed}}}}]
        }
        set text [read_text $sdc_file]
        if {[regexp -line {^\s*source\M} $text]} {
            fail "$sdc_file sources another file"
        }

        # Read it and count warnings
        sta::redirect_string_begin
        set failed [catch {read_sdc $sdc_file} message]
        set output [sta::redirect_string_end]
        if {$failed} {
            fail "read_sdc stopped: $message"
        }
        set warnings [regexp -all -line {^\[WARNING} $output]
        if {$warnings} {
            fail "$warnings warnings from read_sdc: [lindex [split [string trim $output] \n] 0]"
        }
        step_done "constraints"

        # Compare every port's slack with the project's SDC on the final database
        set expected {}
        foreach line [split [string trim [read_text $report_dir/7_handoff_sdc_${mode}_ports.rpt]] \n] {
            dict set expected [lindex $line 0] [lrange $line 1 2]
        }
        set differing {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set slacks [list [format %.3f [get_property $port slack_max]] [format %.3f [get_property $port slack_min]]]
            if {![dict exists $expected $name] || [dict get $expected $name] ne $slacks} {
                lappend differing "$name $slacks"
            }
        }
        if {[llength $differing] || [dict size $expected] != [llength [get_ports *]]} {
            fail "[llength $differing] of [llength [get_ports *]] ports differ in slack from the project's SDC: [first_few $differing]"
        }
        passed "no source, no warning, [llength [all_clocks]] clocks, slack of all [llength [get_ports *]] ports as the project's SDC gives"
    }

    default {
        utl::error FLW 50 "handoff check: unknown check $check"
    }
}
