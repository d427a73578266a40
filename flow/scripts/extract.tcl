source [file dirname [info script]]/common.tcl

# EXTRACTION
# Extraction rewrites the wires and drops the router's patches, so it runs in
# a session of its own that saves nothing but the parasitics.
read_physical
read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
