# REVISION B'S AREA
# At global placement each unit named in PLACE_PADDING_REVB gets its growth as padding,
# in whole sites shared out over its cells, which keep the count in the property
# revb_padding. Every placement stage applies the padding that the property holds.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_area [expr {double([$site getWidth]) * [$site getHeight] / [$block getDbUnitsPerMicron] ** 2}]
if {$::env(STUDY_AREA) eq "revb" && [info exists assign_padding]} {
    set padded_total 0.0
    foreach entry $::env(PLACE_PADDING_REVB) {
        if {[regexp {^(\w+)\[(\d+)-(\d+)\](\S*):(\d+)$} $entry -> head first last tail growth]} {
            set units {}
            for {set index $first} {$index <= $last} {incr index} {
                lappend units "$head\[$index\]$tail"
            }
        } elseif {[regexp {^(\w+):(\d+)$} $entry -> head growth]} {
            set units [list $head]
        } else {
            error "unparsed padding entry $entry"
        }
        foreach unit $units {
            set cells {}
            foreach inst [$block getInsts] {
                if {[string first "$unit/" [string map {\\ {}} [$inst getName]]] == 0} {
                    lappend cells $inst
                }
            }
            if {[llength $cells] == 0} {
                error "padding unit $unit has no cells"
            }
            set sites [expr {round($growth / $site_area)}]
            set each [expr {$sites / [llength $cells]}]
            set extra [expr {$sites % [llength $cells]}]
            set index 0
            foreach inst $cells {
                set count [expr {$each + ($index < $extra ? 1 : 0)}]
                odb::dbIntProperty_create $inst revb_padding $count
                incr index
            }
            set padded_total [expr {$padded_total + $sites * $site_area}]
        }
    }
    puts [format "revision B padding: %.0f um2 over the units of PLACE_PADDING_REVB" $padded_total]
}

# UNIT PADDING
# At global placement every cell of a unit named in PLACE_PADDING_UNITS (unit:sites) gets
# that many sites of padding, which it keeps in the property unit_padding. Cells added
# later, such as repair buffers, get none.
if {[info exists assign_padding]} {
    foreach entry $::env(PLACE_PADDING_UNITS) {
        if {![regexp {^([^:]+):(\d+)$} $entry -> unit sites]} {
            error "unparsed unit padding entry $entry"
        }
        set count 0
        foreach inst [$block getInsts] {
            if {[string first "$unit/" [string map {\\ {}} [$inst getName]]] == 0 && ![[$inst getMaster] isBlock]} {
                odb::dbIntProperty_create $inst unit_padding $sites
                incr count
            }
        }
        if {$count == 0} {
            error "padding unit $unit has no cells"
        }
        puts "unit padding: $sites sites beside each of $count cells of $unit"
    }
}

# Left and right padding from the properties, grouped by amount.
set groups {}
foreach inst [$block getInsts] {
    set count 0
    foreach name {revb_padding unit_padding} {
        set property [odb::dbIntProperty_find $inst $name]
        if {$property ne "NULL"} {
            incr count [$property getValue]
        }
    }
    if {$count > 0} {
        set instance [sta::find_instance [$inst getName]]
        if {$instance eq "NULL"} {
            error "no timing instance for [$inst getName]"
        }
        dict lappend groups $count $instance
    }
}
set padded_area 0.0
dict for {count insts} $groups {
    set left [expr {$count / 2}]
    set_placement_padding -instances $insts -left $left -right [expr {$count - $left}]
    set padded_area [expr {$padded_area + $count * [llength $insts] * $site_area}]
}
if {[dict size $groups]} {
    puts [format "placement padding: %.0f um2 on %d cells" $padded_area [llength [concat {*}[dict values $groups]]]]
}
