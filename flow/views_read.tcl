# NETLIST
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$::env(CORNER).lib
read_liberty $::env(KIT_DIR)/$::env(SRAM_NAME).lib
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# PARASITICS
read_spef $::env(SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The written SDC must be read without the sign-off helper and match the hand-off netlist,
# so any warning stops the run.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -nocase {warning|error} $sdc_messages]} {
    error "$::env(SDC) does not read cleanly on $::env(NETLIST)"
}
