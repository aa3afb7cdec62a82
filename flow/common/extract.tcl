# Parasitics of a routed checkpoint

# Extract once with the kit's rules and read the SPEF into every corner,
# since a SPEF read without a corner reaches only the first.
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
    }
    puts "extract: wrote and read $spef"
}

# Close a routed stage: write the database, the DEF for streaming and the
# netlist, then time the block on its wires and report
# The wires are extracted after the database is written: extracting first
# dropped the router's patches from the engine's ECO database, and they went
# missing from its GDS (7 wires and vias on M2). The paths file lists the
# worst setup and hold endpoints in the functional mode, hold in shift mode,
# three setup paths in full and the slew and capacitance violators.
proc close_routed_stage {stage} {
    global level_dir
    write_checkpoint $stage.odb
    write_def $level_dir/$stage.def
    write_verilog $level_dir/$stage.v
    extract_routed $level_dir/$stage.spef
    report_stage $stage
    report_corners $stage
    report_clock_tree $stage
    set paths $level_dir/reports/${stage}_paths.txt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $paths
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $paths
    read_mode_constraints shift
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
    read_mode_constraints func
    report_check_types -max_slew -max_capacitance -violators -digits 1 >> $paths
    puts "report: worst paths in $paths"
}
