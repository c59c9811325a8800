# UNIT STRETCHING
# A unit named in PLACE_STRETCH_UNITS (unit:factor) has the cells that it placed in its main
# channel moved east, their distance from the unit's west edge times the factor, into the
# free east end of the channel; detailed placement then legalizes them. The register block
# packed at the global density left most of the router's markers (run record 12), and the
# placer, once the other cells were fixed, found no free area to spread it in (GPL-0305).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach entry $::env(PLACE_STRETCH_UNITS) {
    if {![regexp {^([^:]+):([0-9.]+)$} $entry -> unit factor]} {
        error "unparsed stretching entry $entry"
    }
    set members {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED" &&
            [string first "$unit/" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend members $inst
        }
    }
    if {[llength $members] == 0} {
        error "stretching unit $unit has no cells"
    }
    # The channel is the band of rows that holds the unit's median cell, and its west edge
    # the 5th percentile of those cells' x.
    set ys [lsort -integer [lmap inst $members {lindex [$inst getLocation] 1}]]
    set median [lindex $ys [expr {[llength $ys] / 2}]]
    set band_bottom [$core yMin]
    set band_top [$core yMax]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            set box [$other getBBox]
            if {[$box yMax] <= $median && [$box yMax] > $band_bottom} {
                set band_bottom [$box yMax]
            }
            if {[$box yMin] > $median && [$box yMin] < $band_top} {
                set band_top [$box yMin]
            }
        }
    }
    set inside {}
    foreach inst $members {
        set y [lindex [$inst getLocation] 1]
        if {$y >= $band_bottom && $y < $band_top} {
            lappend inside $inst
        }
    }
    set xs [lsort -integer [lmap inst $inside {lindex [$inst getLocation] 0}]]
    set west [lindex $xs [expr {[llength $xs] / 20}]]
    set moved 0
    set east_most 0
    foreach inst $inside {
        lassign [$inst getLocation] x y
        if {$x <= $west} {
            continue
        }
        set limit [expr {[$core xMax] - [[$inst getMaster] getWidth]}]
        set new_x [expr {min($limit, round($west + ($x - $west) * $factor))}]
        $inst setLocation $new_x $y
        set east_most [expr {max($east_most, $new_x)}]
        incr moved
    }
    puts [format "unit stretching: %d of %d cells of %s moved east by %.2f from x = %.1f um (band %.1f to %.1f um), east-most at %.1f um" \
        $moved [llength $members] $unit $factor [expr {$west / double($dbu)}] [expr {$band_bottom / double($dbu)}] \
        [expr {$band_top / double($dbu)}] [expr {$east_most / double($dbu)}]]
}
