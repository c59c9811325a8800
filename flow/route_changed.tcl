# ROUTING ONLY WHAT CHANGED
# The detailed router routes every net that has guides, whatever wires it already has. An
# ECO round on run 47's routed database that opened 331 nets sent it through track
# assignment of some 370,000 wires, with 31,139 markers after its first pass: the course of
# a whole new route (run record 16). With the guides of every other net cleared, five nets
# opened on the same database went through track assignment as 40 wires, with 9 markers
# after the first pass and none after the second (run record 17). A change on a routed
# database is therefore routed as follows: the cells and nets are recorded, the change is
# made, every net whose pins changed or whose cells changed or moved loses its wires, and
# every other net loses its guides, so that the router takes the others' wires as they are.
# That does not hold on a whole design: run 51's two antenna rounds opened 779 and 91 nets
# and ended with zero router markers, but 6,968 other nets came out open, having lost wires
# where the touched nets were routed (run record 17). The procedures are kept for that
# study and no stage uses them while ANTENNA_ROUTE_ROUNDS is 0.

proc rc_cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc rc_net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# The state of every cell and the pins of every net, before a change.
proc rc_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [rc_cell_state $inst]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [rc_net_pins $net]
    }
    return [list $cells $nets]
}

# Signal and clock nets that the change touched: new nets, nets whose pins changed, and nets
# on a cell that is new, resized or moved.
proc rc_touched_nets {snapshot} {
    lassign $snapshot cells nets
    set block [ord::get_db_block]
    set changed_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [rc_cell_state $inst]} {
            dict set changed_cells $name 1
        }
    }
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set hit [expr {![dict exists $nets $name] || [dict get $nets $name] ne [rc_net_pins $net]}]
        if {!$hit} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend touched $net
        }
    }
    return $touched
}

# Opens the touched nets and clears the guides of all others, which it returns so that
# rc_restore_guides can put them back once the router is done: the ECO rounds restore the
# global route from the guides. A touched net without a guide fails the stage, since the
# router would leave it open.
proc rc_prepare_route {touched} {
    set block [ord::get_db_block]
    set keep [dict create]
    foreach net $touched {
        dict set keep [$net getName] 1
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            error "net [$net getName] is to be routed again but has no guide"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set saved {}
    foreach net [$block getNets] {
        if {![dict exists $keep [$net getName]] && [llength [$net getGuides]]} {
            set guides {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                set via [$guide getViaLayer]
                lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
            }
            lappend saved [list [$net getName] $guides]
            $net clearGuides
        }
    }
    puts "routing [llength $touched] touched nets again, the guides of [llength $saved] others cleared"
    return $saved
}

proc rc_restore_guides {saved} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set count 0
    foreach item $saved {
        lassign $item name guides
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "guides saved for net $name, which no longer exists"
        }
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1 congested
            odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] \
                [odb::Rect rc_box $x0 $y0 $x1 $y1] $congested
            incr count
        }
    }
    puts "guides of [llength $saved] nets restored ($count boxes)"
}
