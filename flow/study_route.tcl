read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL ROUTE
# The placed database without a clock tree, with the global route stage's layer
# adjustments, so that every arrangement is judged on the same router settings.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(REPORTS)/study_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
puts "TIMING AT GLOBAL ROUTE"
report_worst_slack -max -digits 3
report_tns -digits 3
report_wire_length -global_route -summary
write_guides $::env(REPORTS)/study.guide

# CONGESTION MAP
# Capacity and use of every gcell on every signal layer.
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top} {
        lappend layers $layer
    }
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set directions [open $::env(REPORTS)/study_layers.tsv w]
foreach layer $layers {
    puts $directions "[$layer getName]\t[$layer getDirection]"
}
close $directions
set map [open $::env(REPORTS)/study_map.tsv w]
puts $map "x0\ty0\tx1\ty1\tlayer\tcapacity\tusage"
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
        foreach layer $layers {
            puts $map [format "%.3f\t%.3f\t%.3f\t%.3f\t%s\t%g\t%g" [expr {$x0 / double($dbu)}] \
                [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [$layer getName] \
                [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
        }
    }
}
close $map
