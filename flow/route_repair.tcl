read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/rebuffer_chains.tcl
source $::env(FLOW_DIR)/port_clocks.tcl
set_thread_count $::env(THREADS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router accepts the overflow along the macros' pin edges where the resizer calls it
# (global_route.tcl).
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

# REPAIR ON THE GLOBAL ROUTE
# The placement estimate draws a net's tree straight across the macros, and the route takes
# it round them through the strips and gaps: on run 43's route the core reset synchronizer's
# output carried 0.616 pF against 0.270 pF estimated, its next buffer 0.354 pF against
# 0.099 pF, and setup fell from -0.001 ns after the tree to -2.817 ns. Slew, capacitance,
# setup and hold are therefore repaired on the global route's wires, ROUTE_REPAIR_ROUNDS
# times. The incremental router stopped on this route with GRT-0183 (heap underflow in the
# 3D maze route) while the resizer buffered, so each round legalizes the repaired netlist
# and routes it again from the start (run record 15). Each new route moves the long nets,
# the reset tree's among them, by some hundred picoseconds, so setup is repaired with
# ROUTE_SETUP_MARGIN: run 45's database after its antenna stage, repaired with 0.3 ns and
# routed again, read +0.038 ns where the rounds without a margin read -0.356 ns.
for {set round 1} {$::env(ROUTE_REPAIR_TIMING) && $round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    puts "REPAIR ROUND $round ON THE GLOBAL ROUTE"
    estimate_parasitics -global_routing
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    if {[remove_rebuffer_chains 4]} {
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
        remove_rebuffer_chains 4
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    # The port registers are balanced last, on the arrivals that the route gives their clock
    # nets, which the repair leaves alone. A moved clock pin no longer matches the route's
    # parasitics (EST-0104), so the new route below comes before any other estimate. The
    # last round moves none, so that hold is repaired after the last moves: on run 48's first
    # attempt, moves in the last round left hold at -0.508 ns (TNS -27.7 ns) on its route.
    if {$round < $::env(ROUTE_REPAIR_ROUNDS)} {
        balance_port_registers
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    check_placement -verbose
    grt::clear
    route $::env(REPORTS)/congestion_round_$round.rpt
    report_route_timing "TIMING AFTER REPAIR ROUND $round"
    report_design_area
    write_db $::env(OUTPUT)
    source $::env(FLOW_DIR)/route_tables.tcl
    puts "antenna nets on the route: [check_antennas -report_file $::env(REPORTS)/route_repair_antennas.txt]"
}

if {!$::env(ROUTE_REPAIR_TIMING)} {
    file copy -force $::env(INPUT) $::env(OUTPUT)
}
