# Scan flop swap

# Swap each DFFHQN or DFFLQN for the scan flop of the same drive and
# threshold. scan_replace crashes on this kit, so the instances are rebuilt in
# odb. The reset_sync flops (DFFASRHQN) have no scan twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 101 "scan swap: no scan_en net in the netlist"
}

# Tie every SI low until the chains are stitched by location
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low]
[$tie_inst findITerm [lindex $tie_low 1]] connect $tie_net

set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        continue
    }
    set scan_name SDF${edge}x${drive}_ASAP7_75t_${flavour}
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 102 "scan swap: no $scan_name for [$inst getName]"
    }

    # Note the nets on D, CLK and QN
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Rebuild the instance under its own name
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $tie_net

    dict incr swapped "$master_name -> $scan_name"
}

# Keep repair off the tie net, which has thousands of loads until stitching
$tie_net setDoNotTouch 1

# Connect the new cells' supply pins
global_connect

set total 0
dict for {pair count} $swapped {
    puts [format "scan swap: %-52s %6d" $pair $count]
    incr total $count
}
puts "scan swap: $total flops swapped, SE on scan_en, SI on scan_tie_low"
