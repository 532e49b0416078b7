# ------------------------------------------------------------------------------
# extract.tcl            Parasitics of the routed partition
# ------------------------------------------------------------------------------
# Extraction runs in a session of its own, because it rewrites the stored
# wires of the database that it reads, and the hold ECO after it must find
# them as the router left them.

source flow/common/load.tcl
load_stage $build_dir/5_route.odb SS

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_route.spef
