# Database with too many SLVT cells for the SLVT check

# Swaps every other RVT or LVT cell to its SLVT twin and writes the copy that
# scripts/check_slvt.tcl must fail on.
read_db $::env(GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} continue
    if {[incr count] % 2} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_db $::env(BAD_DB)
