set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb

# one model of the rules a corner, each in a session of its own
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
