read_db $::env(INPUT)
set_thread_count $::env(THREADS)

# DETAILED ROUTE
# Signals stay on met1 to met4. The route stops after a fixed number of passes, and any
# marker left then fails the stage with the router's report in place.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $::env(REPORTS)/route_drc.rpt -drc_report_iter_step 8 -verbose 1

# ANTENNAS
# Wires longer than their guides can break a ratio that global route passed. Each round
# adds diodes and routes the nets that the diodes and their placement touched again, and
# only those (route_changed.tcl).
source $::env(FLOW_DIR)/route_changed.tcl
for {set round 1} {$round <= $::env(ANTENNA_ROUTE_ROUNDS) && [check_antennas]} {incr round} {
    set snapshot [rc_snapshot]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    # On detailed wires the repair takes one iteration (GRT-0121): the wires do not change
    # between iterations, so each further one adds diodes to the same nets again (7,797
    # diodes for 866 nets in five iterations on run 43's route, run record 15).
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    set saved [rc_prepare_route [rc_touched_nets $snapshot]]
    detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
        -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
    rc_restore_guides $saved
}
check_antennas -report_file $::env(REPORTS)/detail_route_antennas.txt

# RESULT
report_wire_length -detailed_route -summary
set markers 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
    set report [open $::env(REPORTS)/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
}
puts "router markers left: $markers"
global_connect
write_db $::env(OUTPUT)
if {$markers > 0} {
    if {!$::env(DETAIL_ROUTE_ALLOW_MARKERS)} {
        error "detailed route did not converge: $markers markers in $::env(REPORTS)/route_drc.rpt"
    }
    puts "WARNING detailed route left $markers markers in $::env(REPORTS)/route_drc.rpt, carried on to the final views"
}
