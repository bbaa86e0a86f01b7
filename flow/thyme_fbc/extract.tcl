source flow/thyme_fbc/load.tcl
set build $::env(THYME_FBC_BUILD)

# parasitics of the routed database, in a session that writes no database
read_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
