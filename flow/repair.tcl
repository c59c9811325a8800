read_db $::env(INPUT)
global_connect
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
check_constraints 0

# Scan enable and scan inputs change only at the 20 MHz shift rate, so at the core clock
# only their hold is repaired here.
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
estimate_parasitics -placement

# PORTS AND TIES
# buffer_ports passes over inputs held by case analysis. The scan inputs switch in shift
# mode, so they are released first.
unset_case_analysis [get_ports {scan_in[*]}]
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
# The scan outputs leave through AND gates with test_mode, which the function mode holds at
# 0, and buffer_ports passes over a net that case analysis holds constant: run 47's
# sign-off run found the 16 scan_out ports driven by their gates with no buffer. test_mode
# is released while the outputs are buffered (611 buffers on run 47's stitched database
# against 595).
unset_case_analysis [get_ports test_mode]
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# ELECTRICAL AND SETUP REPAIR
# The synchronized resets get buffer trees of their own once repair_design has buffered
# the rest (fanout_trees.tcl).
repair_design
source $::env(FLOW_DIR)/fanout_trees.tcl
build_fanout_trees
estimate_parasitics -placement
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
report_worst_slack -max -digits 3
report_tns -digits 3
global_connect
write_db $::env(OUTPUT)
