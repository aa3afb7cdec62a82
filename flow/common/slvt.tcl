# Standard cells of a database by threshold flavour
# Taps, fillers and decaps are left out, and so are macros and partitions.
# Shared by the stages' SLVT guard (check_slvt_share) and the check of
# record, scripts/check_slvt.tcl, so that both count alike. Returns a dict
# of R, L, SL and other (a core cell in no flavour).
proc slvt_counts {block} {
    set counts [dict create R 0 L 0 SL 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            dict incr counts $flavour
        } else {
            dict incr counts other
        }
    }
    return $counts
}
