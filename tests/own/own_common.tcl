# Shared set-up of the own checks

set own_dir [file dirname [file normalize [info script]]]
set root [file normalize [file join $own_dir .. ..]]
set failures 0

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# List the first ten faults
proc fault_list {faults} {
    if {![llength $faults]} {
        return "no faults"
    }
    set shown [join [lrange $faults 0 9] ", "]
    if {[llength $faults] > 10} {
        append shown ", and [expr {[llength $faults] - 10}] more"
    }
    return "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]: $shown"
}

proc finish {script} {
    global failures
    if {$failures} {
        puts "$script: FAIL, [expr {$failures == 1 ? "one check" : "$failures checks"}] failed"
        exit 1
    }
    puts "$script: PASS"
    exit 0
}

# Classify an instance as macro, fill (fill or decap), tap or cell
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        return fill
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
        return tap
    }
    return cell
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Find the database under test
proc database_name {script} {
    if {![info exists ::env(OWN_DB)] || $::env(OWN_DB) eq ""} {
        puts "$script: FAIL, set OWN_DB to the database to check"
        exit 1
    }
    if {![file exists $::env(OWN_DB)]} {
        puts "$script: FAIL, no database $::env(OWN_DB)"
        exit 1
    }
    return $::env(OWN_DB)
}

# Put in a fault on request
# Only the copy in memory is changed, so that a check can be seen to fail.
proc apply_fault {script} {
    global own_dir
    if {![info exists ::env(OWN_FAULT)] || $::env(OWN_FAULT) eq ""} {
        return
    }
    set fault_file $own_dir/faults/$::env(OWN_FAULT).tcl
    if {![file exists $fault_file]} {
        puts "$script: FAIL, no fault $::env(OWN_FAULT)"
        exit 1
    }
    puts "$script: putting in fault $::env(OWN_FAULT)"
    uplevel #0 [list source $fault_file]
}
