# Taps and power grid

source [file join [file dirname [info script]] common.tcl]

load_checkpoint $flow_dir/2_floorplan.odb

# Insert taps and endcaps
# The rows were already cut around the macros and their halos in the
# floorplan, so no further halo is given here.
tapcell -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 carries the block's supply pins, where the chip grid lands.
# The SRAMs draw about 6 mW each. M7 at 5.4 um and M8 at 10.8 um carry that
# current up from the M6 straps over them, and M5 at 2.7 um puts at least two
# supply pairs in every channel between a pair of SRAMs, where their clock
# buffers sit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts apart
# pdngen's default arrays here put V6 cuts 34 nm apart against the kit's 45,
# and its M8 to M9 arrays break the GDS, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs' supply pins are horizontal M4 stripes across the macro. M5 straps
# over each macro join them all and meet the core's M6 mesh above.
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the grid
set report [open $report_dir/3_pdn.rpt w]
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} message]
    puts $report "$net check_power_grid: [expr {$status ? "FAILED $message" : "passed"}]"
    if {$status} {
        utl::error FLW 10 "power grid check failed on $net: $message"
    }
}
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr taps
    }
}
puts $report "taps and endcaps: $taps"
close $report
puts "pdn: $taps taps and endcaps"

# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops drop analysis (PSM-0021).
# These are the kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $flow_dir/3_pdn.odb
