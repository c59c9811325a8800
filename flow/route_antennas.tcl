read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
grt::set_allow_congestion 1
if {![grt::have_routes]} {
    error "$::env(INPUT) holds no global route"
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

# ANTENNAS ON THE LAST ROUTE
# Each repair round's new route undoes most of the antenna stage's work (432 nets over their
# ratio after run 51's second round), so the last route is repaired once more, with every
# placed cell locked so that only the diodes are legalized. Unlocked, the repair's legalizer
# moved cells across the design and the incremental route sent their nets round the
# congestion (setup -7.0 ns, run record 18).
# Jumpers go in first, since they need no cell: with diodes alone, run 57 packed 36 more
# into the crowded west end of C3 beside row 3, and its detailed route stalled there. The
# diodes follow in a session of their own, since the incremental route after jumpers and
# diodes in one session stopped with GRT-0183 (heap underflow in the 3D maze route).
# On run 57's repaired route, jumpers then diodes left 3 nets with 2,508 diodes, where
# diodes alone left 22 with 4,020 (run record 19).
if {$::env(STEP) eq "jumpers"} {
    set iterations $::env(ROUTE_ANTENNA_JUMPERS)
    set mode -jumper_only
} else {
    set iterations $::env(ROUTE_ANTENNA_ITERATIONS)
    set mode -diode_only
}
report_route_timing "TIMING BEFORE THE ANTENNA REPAIR ($::env(STEP))"
puts "antenna nets before the repair: [check_antennas]"
set block [ord::get_db_block]
if {$iterations > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set present [llength [$block getInsts]]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    repair_antennas $::env(ANTENNA_DIODE) -iterations $iterations -ratio_margin $::env(ANTENNA_MARGIN) $mode \
        -allow_congestion
    puts "[expr {[llength [$block getInsts]] - $present}] diodes added"

    # The repair's own legalizer did not keep the tie cells' padding (DPL-0033), so the diodes
    # are legalized once more with it.
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts "antenna nets on the route: [check_antennas -report_file $::env(REPORTS)/route_repair_antennas.txt]"
report_route_timing "TIMING AFTER THE ANTENNA REPAIR ($::env(STEP))"
report_design_area
write_db $::env(OUTPUT)
