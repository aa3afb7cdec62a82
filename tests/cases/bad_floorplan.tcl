# Damaged floorplan for the floorplan check

# Rotates one SRAM, moves one pin to the north edge and pushes one cell into a
# macro halo, then writes the copy that the check must fail on.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# rotate one SRAM
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# move one pin to the north edge
set die [$block getDieArea]
set bterm [lindex [$block getBTerms] 0]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set width [$box getDX]
        set height [$box getDY]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer 2000 [expr {[$die yMax] - $height}] [expr {2000 + $width}] [$die yMax]
        break
    }
    break
}

# push one cell onto a macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set target [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$target xMin] + 1000}] [expr {[$target yMin] + 1000}]
        break
    }
}

write_db $::env(BAD_DB)
