read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

# FILL
# Plain fill cells close every row. Decap cells are left out, since their met1 can come too
# close to the routed wires. Metal fill follows the platform's density rules.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
density_fill -rules $::env(PLATFORM_DIR)/fill.json
report_design_area

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DIR)/$::env(DESIGN_TOP).odb
write_def $::env(OUTPUT_DIR)/$::env(DESIGN_TOP).def
write_verilog $::env(OUTPUT_DIR)/$::env(DESIGN_TOP).v
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN_TOP).lef

# TIMING ON THE ROUTED WIRES
# Extraction alone leaves the timer on the placement estimate, so the SPEF is read back.
# The kit's maximum rules are those that sign-off reads at the slow corner, so setup here
# is sign-off's; hold at the fast corner reads the same wires and is a little optimistic
# against sign-off's minimum rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES).max.$::env(RCX_RULES_VARIANT)
write_spef $::env(OUTPUT_DIR)/$::env(DESIGN_TOP).spef
read_spef $::env(OUTPUT_DIR)/$::env(DESIGN_TOP).spef
puts "TIMING ON EXTRACTED WIRES"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
