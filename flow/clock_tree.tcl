read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set leaf_cell $::env(CLOCK_LEAF_CELL)

# HELPERS
# A stage is a new driver that takes over every load of a net, so the net keeps only the
# stage's input.
proc add_stage {net cell name x y} {
    set block [ord::get_db_block]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

proc driver_inst {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

proc is_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match *__clkbuf_* [[$inst getMaster] getName]]}]
}

proc is_gate {inst} {
    return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc bterm_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads below a gate, with the number of buffer levels between the gate and its registers.
proc gate_depth {gate} {
    set depth 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {1} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        if {![llength $next]} {
            return $depth
        }
        incr depth
        set nets $next
    }
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own with no regard for the registers that
# talk to them. Their clock pins are taken off here and joined to a leaf of the register
# tree once it is built.
set macro_clock_pins {}
proc is_macro {cell} {
    return [[sta::sta_to_db_inst $cell] isBlock]
}

foreach macro [get_cells -hierarchical *] {
    if {![is_macro $macro]} {
        continue
    }
    foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        set clocks [get_property $pin clocks]
        if {$net ne "" && [llength $clocks]} {
            lappend macro_clock_pins [list $pin [get_name [lindex $clocks 0]]]
            [sta::sta_to_db_pin $pin] disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clock_pins]"

# TRUNKS
# Each clock runs from its south pin through a buffer beside the pin and a repeater to a
# root buffer at the die centre, so that the tree is balanced from the middle of the die
# and not from its edge.
set root_nets {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
    set port_net [$bterm getNet]
    $port_net setSigType CLOCK
    lassign [bterm_centre $bterm] pin_x pin_y
    set repeater_y [expr {($pin_y + $centre_y) / 2}]
    set net [add_stage $port_net $trunk_cell clock_pin_$name $pin_x $pin_y]
    set net [add_stage $net $trunk_cell clock_repeater_$name $pin_x $repeater_y]
    set net [add_stage $net $trunk_cell clock_root_$name $centre_x $centre_y]
    dict set root_nets $name $net
}

# CLOCK GATES
# A gate drives its registers directly when they lie close together, and through a tree of
# its own otherwise. Gates are sized by their load.
set gated_tree_nets {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks [expr {[$net getITermCount] - 1}]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / $dbu}]
    if {$sinks > $::env(CLOCK_GATE_SINKS) || $span > $::env(CLOCK_GATE_SPAN)} {
        lappend gated_tree_nets [$net getName]
    }
    set size [expr {$sinks > 8 ? 4 : 2}]
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_$size]
}
puts "clock gates with a tree of their own: [llength $gated_tree_nets]"

# TREE
set_cts_config -root_buf $trunk_cell -buf_list $::env(CLOCK_BUFFERS)
clock_tree_synthesis -sink_clustering_enable -sink_clustering_buffer $leaf_cell -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -clk_nets [join [concat [lmap net [dict values $root_nets] {$net getName}] $gated_tree_nets]]

# GATE LEVELS
# A gate and the buffers below it would add their delay to every register behind it. Each
# gate is moved up the tree by one level for itself and one for each buffer level below it,
# so that its registers see the same number of stages as those on plain leaves.
set emptied {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    for {set level [expr {[gate_depth $inst] + 1}]} {$level > 0} {incr level -1} {
        set driver [driver_inst [$clock_pin getNet]]
        if {![is_buffer $driver] || [string match clock_root_* [$driver getName]]} {
            break
        }
        set parent [[$driver findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $parent
        dict set emptied $driver 1
    }
}
set removed 0
foreach driver [dict keys $emptied] {
    set net [[$driver findITerm X] getNet]
    if {[$net getITermCount] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "leaf buffers left without a load after the gates moved up: $removed"

# SRAM LEAVES
# Each SRAM clock pin joins the nearby leaf whose registers arrive closest to the mean of its
# partners: the write registers for clk0, the read-address and capture registers for clk1.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            if {![is_macro [get_cells -of_objects $other]]} {
                lappend found $other
            }
        }
    }
    return [lsort -unique $found]
}

proc macro_pins {pin names} {
    set macro [get_full_name [get_cells -of_objects $pin]]
    return [get_pins [lmap name $names {string cat $macro/$name}]]
}

proc partners {pin} {
    if {[get_property $pin lib_pin_name] eq "clk0"} {
        return [register_clock_pins [get_fanin -to [macro_pins $pin {addr0* din0* wmask0* csb0 web0}] -startpoints_only -flat]]
    }
    return [register_clock_pins [concat [get_fanin -to [macro_pins $pin {addr1* csb1}] -startpoints_only -flat] \
        [get_fanout -from [macro_pins $pin dout1*] -endpoints_only -flat]]]
}

proc mean_arrival {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc behind_gate {cell} {
    while {1} {
        set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
        if {$driver eq ""} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        if {[is_gate [sta::sta_to_db_inst $cell]]} {
            return 1
        }
    }
}

# leaves: tree buffers that clock registers and have no gate above them
set leaves {}
foreach cell [get_cells -hierarchical -filter "ref_name=~*__clkbuf_*"] {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    set sinks [get_pins -quiet -of_objects $net -filter "is_register_clock"]
    if {[llength $sinks] && ![behind_gate $cell]} {
        set clock [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
        lappend leaves [list $cell $net [mean_arrival $sinks] $clock]
    }
}

set radius [expr {$::env(CLOCK_MACRO_RADIUS) * $dbu}]
foreach macro_pin $macro_clock_pins {
    lassign $macro_pin pin pin_clock
    set target [mean_arrival [partners $pin]]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] placed pin_x pin_y
    set best ""
    set best_cost ""
    foreach leaf $leaves {
        lassign $leaf cell net time clock
        if {$clock ne $pin_clock} {
            continue
        }
        lassign [inst_centre [sta::sta_to_db_inst $cell]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set cost [expr {$distance <= $radius ? abs($time - $target) : 1e3 + $distance / double($radius)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $leaf
            set best_cost $cost
        }
    }
    lassign $best cell net time
    $iterm connect [sta::sta_to_db_net $net]
    puts [format "%s joins %s, leaf %.3f ns against partners %.3f ns" [get_full_name $pin] [get_full_name $cell] $time $target]
}

# AXI CLOCK INSERTION
# Paths between clk and s_axi_aclk are timed as synchronous, so the smaller tree gets delay
# stages behind its root until the mean insertion delays of both agree.
proc clock_mean {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {![is_macro [get_cells -of_objects $pin]]} {
            lappend pins $pin
        }
    }
    return [mean_arrival $pins]
}

proc insertion_difference {} {
    estimate_parasitics -placement
    set difference [expr {[clock_mean clk] - [clock_mean s_axi_aclk]}]
    puts [format "mean insertion delay of clk less that of s_axi_aclk: %.3f ns" $difference]
    return $difference
}

proc add_balance_stage {index} {
    set root [[[ord::get_db_block] findInst clock_root_s_axi_aclk] findITerm X]
    add_stage [$root getNet] $::trunk_cell clock_balance_s_axi_aclk_$index $::centre_x $::centre_y
}

set difference [insertion_difference]
if {$difference > $::env(CLOCK_BALANCE_TOLERANCE)} {
    add_balance_stage 0
    set step [expr {$difference - [insertion_difference]}]
    set more [expr {int(round(($difference - $step) / $step))}]
    for {set index 1} {$index <= $more} {incr index} {
        add_balance_stage $index
    }
    insertion_difference
}

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
report_cts
write_db $::env(OUTPUT)
