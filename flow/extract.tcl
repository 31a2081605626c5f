# ============================================================================
# extract.tcl : parasitics of a routed database
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own, which writes only the SPEF.
read_db $::env(IN)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)
