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
