read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# ONE CORNER
# Each timing view is written in a session of its own. With both corners loaded, the fast
# view takes the slow corner's clock-to-output and would hide hold misses at the chip.
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $::env(KIT_DIR)/$::env(SRAM_NAME).lib

# PARASITICS
read_spef $::env(SPEF)
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -nocase {warning|error} $sdc_messages]} {
    error "the SDC did not read cleanly"
}

# MODEL
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN_TOP) $::env(OUTPUT)
