read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/$::env(SRAM_NAME).lef
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# SCAN FLOPS
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

# AREA
set cell_area 0.0
set flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
        incr flops
    } elseif {[string match sky130_fd_sc_hd__df* [$master getName]]} {
        incr plain_flops
    }
}
puts [format "scan netlist: %d instances, %d scan flops, %d plain flops, cell area %.1f um2" \
    [llength [[ord::get_db_block] getInsts]] $flops $plain_flops $cell_area]
if {$plain_flops > 0} {
    error "$plain_flops flops were not replaced by scan flops"
}

write_db $::env(OUTPUT)
