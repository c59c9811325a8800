# Tables and map of the global route in the session that sources this file: overflow by
# layer and place, the congestion map for the picture, and the wires past every macro row.
# It sets ::overflow, a dictionary of overflow by layer, for the caller.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO ROWS
# Channels are counted from the south, C0 below the first macro row. Within a macro row the
# free passages are the west strip, the gaps between the columns and the east gap.
set rows {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
}
set rows [lsort -integer -stride 2 -index {0 0} $rows]
set core [$block getCoreArea]

proc passages {columns} {
    set columns [lsort -integer -index 0 $columns]
    set found [list "west strip" [$::core xMin] [lindex $columns 0 0]]
    for {set k 1} {$k < [llength $columns]} {incr k} {
        lappend found [expr {$k == 1 ? "centre gap" : "gap $k"}] [lindex $columns [expr {$k - 1}] 1] [lindex $columns $k 0]
    }
    lappend found "east gap" [lindex $columns end 1] [$::core xMax]
    return $found
}

proc region {x y} {
    set index 0
    foreach {span columns} $::rows {
        lassign $span bottom top
        if {$y < $bottom} {
            return "C$index"
        }
        incr index
        if {$y < $top} {
            foreach {name left right} [passages $columns] {
                if {$x >= $left && $x < $right} {
                    return "row $index $name"
                }
            }
            return "row $index macro"
        }
    }
    return "C$index"
}

# CONGESTION MAP
# Usage and capacity of every gcell and layer, for the picture and the table below.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
        lappend layers $layer
    }
}
set overflow {}
set overflow_cells {}
set map [open $::env(REPORTS)/congestion_map.tsv w]
puts $map "x0\ty0\tx1\ty1\tlayer\tcapacity\tusage"
set die [$block getDieArea]
for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$i + 1}]] : [$die xMax]}]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [$die yMax]}]
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            puts $map [format "%.2f\t%.2f\t%.2f\t%.2f\t%s\t%g\t%g" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [$layer getName] $capacity $usage]
            if {$usage > $capacity} {
                dict set overflow [$layer getName] [expr {$usage - $capacity + \
                    ([dict exists $overflow [$layer getName]] ? [dict get $overflow [$layer getName]] : 0)}]
                dict lappend overflow_cells [$layer getName] [list $x0 $y0]
            }
        }
    }
}
close $map

# OVERFLOW
puts "OVERFLOW BY LAYER AND PLACE"
foreach layer $layers {
    set name [$layer getName]
    if {![dict exists $overflow $name]} {
        puts [format "%-5s %8g" $name 0]
        continue
    }
    set places {}
    foreach cell [dict get $overflow_cells $name] {
        dict incr places [region {*}$cell]
    }
    set summary [lmap {place count} [lsort -stride 2 -index 1 -integer -decreasing $places] {string cat "$place: $count"}]
    puts [format "%-5s %8g  gcells by place: %s" $name [dict get $overflow $name] [join $summary ", "]]
}

# WIRES PAST THE MACRO ROWS
# Signal routing on met1 to met4 can pass a macro row only in the west strip and the two
# gaps. For each row the nets whose guides cross its middle are counted in each passage,
# against the plan's budget of about 120 wires a row, with the vertical tracks used there.
puts [format "%-4s %-12s %10s %6s %14s" row passage x_um nets "vertical use"]
set index 0
foreach {span columns} $rows {
    incr index
    lassign $span row_bottom row_top
    set middle [expr {($row_bottom + $row_top) / 2}]
    set passages [passages $columns]
    set counts {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set seen {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box yMin] > $middle || [$box yMax] <= $middle} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach {name left right} $passages {
                if {$x >= $left && $x < $right && ![dict exists $seen $name]} {
                    dict set seen $name 1
                    dict incr counts $name
                }
            }
        }
    }
    set row_j [expr {[lsearch -sorted -integer -bisect $grid_y $middle]}]
    foreach {name left right} $passages {
        set capacity 0
        set usage 0
        for {set i 0} {$i < [llength $grid_x]} {incr i} {
            set x [lindex $grid_x $i]
            if {$x < $left || $x >= $right} {
                continue
            }
            foreach layer $layers {
                if {[$layer getDirection] eq "VERTICAL"} {
                    set capacity [expr {$capacity + [$grid getCapacity $layer $i $row_j]}]
                    set usage [expr {$usage + [$grid getUsage $layer $i $row_j]}]
                }
            }
        }
        puts [format "%-4d %-12s %10.1f %6d %8g / %-8g" $index $name [expr {($right - $left) / double($dbu)}] \
            [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}] $usage $capacity]
    }
}

