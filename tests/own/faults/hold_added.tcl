# Fault: unconnected hold buffers adding 12% to the cell area

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set area 0.0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "cell"} {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
}
set count [expr {int(ceil(0.12 * $area / [master_area $buffer]))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}
