read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing.tcl

# Reports are in function mode proper, with scan shift held off.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# SUMMARY
puts "SETUP AT THE SLOW CORNER"
report_worst_slack -max -digits 3
report_tns -digits 3
puts "HOLD AT THE FAST CORNER"
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {fanout cap slew}

# STALL
# Lead bits of all tracks, their OR, and the stall back to the front ends and arbiters.
report_checks -path_delay max -corner slow -through [get_nets stall] -digits 3 -fields {fanout cap slew}

# SRAM READ CAPTURE
# dout1 comes after the falling edge and has half a cycle to its capture register.
report_checks -path_delay max -corner slow -through [get_pins */u_macro/dout1*] -digits 3 -fields {fanout cap slew}

# RESTORE
# ch_resync into its input register, and the restore output register to its ports.
report_checks -path_delay max -corner slow -from [get_ports {ch_resync[*]}] -digits 3 -fields {fanout cap slew}
report_checks -path_delay max -corner slow -to [get_ports {ch_restore_valid[*] ch_restore_state[*]}] -digits 3 \
    -fields {fanout cap slew}
