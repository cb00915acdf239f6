# Fault: one SRAM and 3% of the cells moved

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sram ""
set cells 0
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "macro" && $sram eq ""} {
        set sram $inst
    } elseif {$kind eq "cell" && [incr cells] % 33 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
    }
}
# The macros are FIRM, which odb refuses to move.
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + [ord::microns_to_dbu 5]}] $y
