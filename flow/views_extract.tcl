read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# PARASITICS
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUTPUT)
