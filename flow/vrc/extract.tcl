# ------------------------------------------------------------------
# extract.tcl             Parasitics of the routed top
# ------------------------------------------------------------------

source flow/lib/session.tcl

# Extraction drops the router's patches from the database in memory,
# so it runs in a session of its own and only its SPEF is kept.
read_db $build_dir/5_route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
