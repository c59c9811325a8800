read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# ROUTING CHECK
drt::check_drc -output_file $::env(DRC_REPORT)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)
