# FANOUT TREES
# The synchronized resets reach several thousand registers across the die. Left to
# repair_design, such a net gets its buffers strung along its Steiner tree, each buffer
# feeding forty to fifty loads and the next buffer, and run 45 read 8.8 ns from the
# synchronizer's last stage to the far registers at the slow corner (run record 16). Each
# listed net is given a tree instead, built like a clock tree: its old buffers are taken
# out, its loads are grouped by position on a grid at each level, and every group gets a
# buffer at its centre. The upper levels have a fanout of four, as a clock tree's do, and
# the top level is a single buffer, so that the driver sees one load over one wire.
#
# Each net is named as in the RTL, with one {cell grid_um fanout} triple a level, from the
# loads upwards.
# FANOUT_TREE_NETS names the nets that the revision has: revision B's datapath takes its
# reset from data_reset_n, the core reset gated by a format change.
set die_tree {{sky130_fd_sc_hd__buf_6 100 24} {sky130_fd_sc_hd__buf_8 400 16}
    {sky130_fd_sc_hd__buf_16 700 8} {sky130_fd_sc_hd__buf_16 1600 4} {sky130_fd_sc_hd__buf_16 4000 4}}
set fanout_trees [dict create \
    core_reset_n $die_tree \
    data_reset_n $die_tree \
    axi_reset_n {{sky130_fd_sc_hd__buf_6 100 24} {sky130_fd_sc_hd__buf_8 4000 16}}]

proc ft_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sky130_fd_sc_hd__buf_* $master] && ![$inst isDoNotTouch]}]
}

# Loads of a net below its buffers, and the buffers themselves. A buffer whose output
# reaches a port counts as a load.
proc ft_loads {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set output [expr {[ft_is_buffer $inst] ? [[$inst findITerm X] getNet] : "NULL"}]
                if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                    lappend buffers $inst
                    lappend next $output
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    return [list $loads $buffers]
}

proc ft_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Groups of iterms on a grid, each cut into pieces of at most the fanout, west to east.
proc ft_groups {iterms grid fanout} {
    set bins [dict create]
    foreach iterm $iterms {
        lassign [ft_xy $iterm] x y
        dict lappend bins [list [expr {$x / $grid}] [expr {$y / $grid}]] [list $x $y $iterm]
    }
    set groups {}
    foreach key [lsort [dict keys $bins]] {
        set members [lsort -integer -index 0 [dict get $bins $key]]
        set pieces [expr {int(ceil([llength $members] / double($fanout)))}]
        set size [expr {int(ceil([llength $members] / double($pieces)))}]
        for {set start 0} {$start < [llength $members]} {incr start $size} {
            lappend groups [lrange $members $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

proc ft_place {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}] \
        [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
    $inst setPlacementStatus PLACED
}

proc build_fanout_tree {net_name levels} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "fanout tree: no driven net $net_name"
    }
    set driver_pin [[[$net getFirstOutput] getInst] getName]/[[[$net getFirstOutput] getMTerm] getName]
    lassign [ft_loads $net] loads buffers
    if {[llength $loads] < 2} {
        error "fanout tree: $driver_pin has [llength $loads] loads"
    }
    # A load that drives another listed net stays on the driven net, ahead of every level:
    # revision B's data_reset_n is the core reset gated by a format change, and with its gate
    # on a leaf of the core reset's tree the two trees ran in series (run B10, record 17).
    set roots {}
    set grouped {}
    foreach load $loads {
        set output [[$load getInst] getFirstOutput]
        if {$output ne "NULL" && [[$output getNet] getName] in $::env(FANOUT_TREE_NETS)
            && [[$output getNet] getName] ne $net_name} {
            lappend roots $load
        } else {
            lappend grouped $load
        }
    }

    # Old buffers out, every load on the driven net.
    foreach load $loads {
        if {[$load getNet] ne $net} {
            $load disconnect
            $load connect $net
        }
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }

    # New levels, from the loads upwards.
    set stem [string map {/ _ \[ _ \] _ $ _} $net_name]
    set items $grouped
    set level 0
    set counts {}
    foreach spec $levels {
        lassign $spec cell grid_um fanout
        incr level
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "fanout tree: no cell $cell"
        }
        set groups [ft_groups $items [expr {round($grid_um * $dbu)}] $fanout]
        if {[llength $groups] >= [llength $items]} {
            break
        }
        set inputs {}
        set index 0
        foreach group $groups {
            set name fanout_${stem}_${level}_[incr index]
            set inst [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member x y load
                $load disconnect
                $load connect $output
                incr sum_x $x
                incr sum_y $y
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            ft_place $inst [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            lappend inputs [$inst findITerm A]
        }
        lappend counts [llength $inputs]
        set items $inputs
    }
    puts [format "fanout tree of %s from %s: %d loads, %d old buffers out, buffers by level %s, %d on the driven net,\
        %d of them drivers of other trees" $net_name $driver_pin [llength $loads] [llength $buffers] $counts \
        [expr {[llength $items] + [llength $roots]}] [llength $roots]]
}

proc build_fanout_trees {} {
    foreach net $::env(FANOUT_TREE_NETS) {
        if {![dict exists $::fanout_trees $net]} {
            error "fanout tree: no levels for $net"
        }
        build_fanout_tree $net [dict get $::fanout_trees $net]
    }
}
