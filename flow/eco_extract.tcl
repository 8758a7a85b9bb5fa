# Parasitics of the routed database, for the ECO stage to judge it by.
# Extraction drops the routes' patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
source [file dirname [info script]]/load.tcl
set build $::env(BUILD_DIR)
set block [load_stage $build/route.odb]
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route.spef
