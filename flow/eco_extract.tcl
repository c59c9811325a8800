read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# ROUTING CHECK
drt::check_drc -output_file $::env(DRC_REPORT)

# EXTRACTION
# One SPEF a corner, with the kit's rules that sign-off reads there: the maximum rules for
# the slow corner (OUTPUT) and the minimum ones for the fast corner (OUTPUT_FAST).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES).max.$::env(RCX_RULES_VARIANT)
write_spef $::env(OUTPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES).min.$::env(RCX_RULES_VARIANT)
write_spef $::env(OUTPUT_FAST)
