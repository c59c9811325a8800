read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl

# CONSTRAINTS AFTER THE TREE
# With the tree built the SDC propagates the clocks and counts the port budgets from the
# registers' mean arrival, so it is read again here.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
check_constraints 0
estimate_parasitics -placement

puts "BEFORE REPAIR"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, each against its own worst
# corner. The clock nets are left alone.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(FLOW_DIR)/rebuffer_chains.tcl
if {[remove_rebuffer_chains 4]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    remove_rebuffer_chains 4
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LEGALIZE
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "AFTER REPAIR"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
global_connect
write_db $::env(OUTPUT)
