# Fault: three cells in ten swapped to SLVT

set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[cell_kind $inst] eq "cell" && [string match *_ASAP7_75t_L $name] && [incr index] % 10 < 3} {
        set twin [$db findMaster [regsub {_L$} $name _SL]]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}
