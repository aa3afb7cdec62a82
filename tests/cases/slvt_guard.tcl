# The stages' SLVT guard on a database with too many SLVT cells, rows filled

# GOOD_DB is the copy that tests/cases/slvt_heavy.tcl writes (every other RVT
# or LVT cell swapped to SLVT). The rows are filled first, since the guard
# once counted fillers and then passed such a copy. check_slvt_share must
# stop with "slvt: share over its budget"; run with LEVEL, LEVEL_DIR,
# SETTINGS and NUM_THREADS set, as for a stage.
source flow/common/open.tcl
read_db $::env(GOOD_DB)
set fills {}
foreach cell $final_fill_cells {
    foreach vt {R L SL} {
        lappend fills [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fills
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { incr fillers }
}
puts "slvt_guard: $fillers fillers placed"
check_slvt_share $place_slvt_budget
puts "slvt_guard: the guard passed"
