read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

# CONSTRAINT CHECK
check_constraints 1

set assign_padding 1
source $::env(FLOW_DIR)/padding.tcl

# GLOBAL PLACEMENT
# The global placer takes only its own uniform padding, so the padding of revision B's
# units acts from the detailed placement on.
# In routability mode the placer spreads cells out of the places that its own route
# estimate finds full, such as the west strip beside the macro rows.
set modes {-timing_driven}
if {$::env(PLACE_ROUTABILITY)} {
    lappend modes -routability_driven
}
global_placement {*}$modes -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/stretch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
