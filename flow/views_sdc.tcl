read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# CORNERS AND PARASITICS
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(SLOW_CORNER).lib
read_liberty -corner fast $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(FAST_CORNER).lib
read_liberty -corner slow $::env(KIT_DIR)/$::env(SRAM_NAME).lib
read_liberty -corner fast $::env(KIT_DIR)/$::env(SRAM_NAME).lib
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# CONSTRAINTS AS ROUTED
# The port budgets are read against the register nearest the mean clock arrival, so the
# written SDC names that register's clock pin and needs no helper to be read.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -nocase {warning|error} $sdc_messages]} {
    error "the SDC did not read cleanly"
}
write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
