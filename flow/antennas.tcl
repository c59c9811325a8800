read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$::env(ROUTE_ALLOW_OVERFLOW)} {
    grt::set_allow_congestion 1
}
if {![grt::have_routes]} {
    error "the database holds no global route"
}

# ANTENNAS ON THE GLOBAL ROUTE
# The SRAM view carries a gate area on each input, so nets into the macros are judged too.
# Diodes are inserted with a margin on the ratio, since the detailed route runs longer than
# the guides. The repair routes the nets that it changed incrementally, and that route stops
# with GRT-0232 on the overflow along the macros' pin edges, which the full route accepts
# (run record 15). The diodes then stay placed and the whole design is routed again from the
# start, with one iteration of the repair.
puts "antenna nets on the global route before the repair: [check_antennas]"
if {$::env(ANTENNA_GLOBAL_ITERATIONS) < 0} {
    error "ANTENNA_GLOBAL_ITERATIONS must be 0 or more"
}
if {$::env(ANTENNA_GLOBAL_ITERATIONS) == 0} {
    puts "ANTENNA_GLOBAL_ITERATIONS 0: no diodes on the first route"
    check_antennas -report_file $::env(REPORTS)/global_route_antennas.txt
    write_db $::env(OUTPUT)
    exit
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_GLOBAL_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)} message]} {
    if {!$::env(ROUTE_ALLOW_OVERFLOW) || ![string match "*GRT-0232*" $message]} {
        error $message $::errorInfo
    }
    puts "WARNING the incremental route after the antenna repair stopped with GRT-0232, routed again from the start"
    check_placement -verbose
    grt::clear
    pin_access
    global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -congestion_report_file $::env(REPORTS)/congestion_antennas.rpt -allow_congestion -verbose
}
check_placement -verbose
puts "antenna nets on the global route after the repair: [check_antennas -report_file $::env(REPORTS)/global_route_antennas.txt]"

estimate_parasitics -global_routing
puts "TIMING AFTER ANTENNA REPAIR"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
write_db $::env(OUTPUT)
