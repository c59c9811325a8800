# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAM has a typical
# view only, which stands in at both.
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(SLOW_CORNER).lib
read_liberty -corner fast $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(FAST_CORNER).lib
read_liberty -corner slow $::env(KIT_DIR)/$::env(SRAM_NAME).lib
read_liberty -corner fast $::env(KIT_DIR)/$::env(SRAM_NAME).lib
