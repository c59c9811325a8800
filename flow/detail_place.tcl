read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source $::env(FLOW_DIR)/padding.tcl

# The legalizer takes a partial blockage for a hard one, so the partial blockages that
# held the global placer's density are made soft here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        $blockage setSoft
    }
}

detailed_placement

# Legalization moves some drivers far from their loads. Slew and load faults that this
# leaves are repaired once more, and the new buffers legalized in turn.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_connect
write_db $::env(OUTPUT)
