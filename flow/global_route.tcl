read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

# LAYER ADJUSTMENTS
# The capacity that the global router may plan on each layer. The lower layers lose most
# to pin access and the rails, so they are held back harder.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# OVERFLOW ALONG THE MACROS' PIN EDGES
# The gcell row along each macro's pin edge holds a strip of macro, and the router counts
# its met2 and met4 as blocked, so every wire to a data pin there counts over (run record
# 12); the detailed router reaches those pins in the free part of the gcell. With
# ROUTE_ALLOW_OVERFLOW the router, also where the resizer calls it for the nets it changes,
# accepts overflow, which the tables below then list by place.
if {$::env(ROUTE_ALLOW_OVERFLOW)} {
    grt::set_allow_congestion 1
}

proc route {report} {
    pin_access
    global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -congestion_report_file $report -allow_congestion -verbose
}

proc report_route_timing {title} {
    estimate_parasitics -global_routing
    puts $title
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    puts "max slew violations [sta::max_slew_violation_count], max capacitance violations\
        [sta::max_capacitance_violation_count]"
}

# GLOBAL ROUTE
route $::env(REPORTS)/congestion.rpt
report_route_timing "TIMING AT GLOBAL ROUTE"
report_wire_length -global_route -summary
write_db $::env(OUTPUT)
source $::env(FLOW_DIR)/route_tables.tcl

if {[dict size $overflow]} {
    if {!$::env(ROUTE_ALLOW_OVERFLOW)} {
        error "global route left overflow on [join [dict keys $overflow] {, }]"
    }
    puts "WARNING global route left overflow on [join [dict keys $overflow] {, }], carried on to detailed route"
}
