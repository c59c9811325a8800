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
set pad_cell $::env(CLOCK_PAD_CELL)

# HELPERS
# A stage is a new buffer that takes over the given loads of a net, or all of them. Its
# output net gets a name of its own, since Verilog gives a cell and a wire no common name.
proc add_stage {net cell name x y {loads ""}} {
    set block [ord::get_db_block]
    if {$loads eq ""} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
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
    $inst setLocation [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}] \
        [expr {max([$core yMin], min($y - $height / 2, [$core yMax] - $height))}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Repeaters at most CLOCK_TRUNK_SPACING apart on the way from a point to a load of a net.
proc add_repeaters {net from_x from_y load name} {
    lassign [centre [[$load getInst] getBBox]] x y
    set stages [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / double($::spacing))) - 1}]
    for {set index $stages} {$index > 0} {incr index -1} {
        set share [expr {double($index) / ($stages + 1)}]
        set repeater [add_stage $net $::trunk_cell ${name}_$index [expr {round($from_x + $share * ($x - $from_x))}] \
            [expr {round($from_y + $share * ($y - $from_y))}] [list $load]]
        set load [$repeater findITerm A]
    }
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [string match *__clk*buf* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![is_gate $inst]}]
}

# Nets of one clock that clock registers or macros, found from its port through buffers and
# gates, each with a flag for a net behind a gate.
proc leaf_nets {clock} {
    set nets [list [list [[[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]] getNet] 0]]
    set leaves {}
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item net gated
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_buffer $inst]} {
                    lappend next [list [[$inst findITerm X] getNet] $gated]
                } elseif {[is_gate $inst]} {
                    lappend next [list [[$inst findITerm GCLK] getNet] 1]
                } elseif {[is_register_clock $iterm]} {
                    dict set leaves $net $gated
                }
            }
        }
        set nets $next
    }
    return $leaves
}

proc children {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_gate $inst])} {
            lappend found [list $iterm [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]]
        }
    }
    return $found
}

proc leaf_registers {net} {
    return [lmap iterm [$net getITerms] {expr {[is_register_clock $iterm] ? $iterm : [continue]}}]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc registers_mean {iterms} {
    return [mean [lmap iterm $iterms {late_arrival $iterm}]]
}

# Late arrivals at the flops of a net, leaving out SRAM clock pins.
proc flop_arrivals {net} {
    return [lmap iterm [leaf_registers $net] {expr {[[$iterm getInst] isBlock] ? [continue] : [late_arrival $iterm]}}]
}

proc clock_arrivals {clock} {
    set times {}
    foreach net [dict keys [leaf_nets $clock]] {
        lappend times {*}[flop_arrivals $net]
    }
    return $times
}

proc clock_mean {clock} {
    return [mean [clock_arrivals $clock]]
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own with no regard for the registers that
# talk to them. Their clock pins are taken off here and joined to a leaf of the register tree
# once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[is_register_clock $iterm] && [$iterm getNet] ne "NULL"} {
            set pin [sta_pin $iterm]
            lappend macro_clock_pins [list $iterm $pin [get_name [lindex [get_property $pin clocks] 0]]]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clock_pins]"

# REGISTER GROUPS
# Registers are grouped, up to CLOCK_GROUP_FANOUT within CLOCK_GROUP_SPAN of the group's
# first register, and each group gets a buffer at its centre, with repeaters on the way
# from the net's driver where that is farther than CLOCK_TRUNK_SPACING.
proc register_groups {registers span limit} {
    set groups {}
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] seed_x seed_y members
            if {[llength $members] < $limit && abs($x - $seed_x) + abs($y - $seed_y) <= $span} {
                lset groups $index 2 [linsert $members end $iterm]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    return [lmap group $groups {lindex $group 2}]
}

set group_span [expr {$::env(CLOCK_GROUP_SPAN) * $dbu}]
set spacing [expr {$::env(CLOCK_TRUNK_SPACING) * $dbu}]
set group_buffers 0
proc group_registers {net registers} {
    lassign [centre [[[$net getFirstOutput] getInst] getBBox]] from_x from_y
    foreach group [register_groups $registers $::group_span $::env(CLOCK_GROUP_FANOUT)] {
        set x [expr {round([mean [lmap iterm $group {lindex [$iterm getAvgXY] 1}]])}]
        set y [expr {round([mean [lmap iterm $group {lindex [$iterm getAvgXY] 2}]])}]
        set name clock_group_[incr ::group_buffers]
        set buffer [add_stage $net $::env(CLOCK_LEAF_CELL) $name $x $y $group]
        add_repeaters $net $from_x $from_y [$buffer findITerm A] $name
    }
}

# CLOCK GATES
# Left to itself the tree builder hangs the clock gates on the register tree's root, with a
# tree of their own across the die and two buffers below each gate, and balances the two by
# delay buffers. The gates are taken off here and get their own root below. Each gate drives
# its registers through group buffers, since even the largest gate cell, which it is sized
# to, drives eight registers with edges close to the 150 ps limit at the typical corner.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lappend gates [list $inst [get_name [lindex [get_property [sta_pin $clock_pin] clocks] 0]]]
    $clock_pin disconnect
    $inst swapMaster $gate_master
    set output [[$inst findITerm GCLK] getNet]
    group_registers $output [leaf_registers $output]
}
puts "clock gates taken off the tree: [llength $gates], with $group_buffers group buffers"

# TRUNKS AND SPINE
# Each clock gets a buffer beside its south pin and a trunk of repeaters at most
# CLOCK_TRUNK_SPACING apart up to a buffer at the die centre. The macro rows block met1 to
# met4, so a wire between two channels can only cross a row in the west strip or in one of
# the two passages. A tree built over the whole die put its upper buffers into the centre
# channel and ran their nets to leaves two macro rows away, and the global router took
# those nets round the die's west edge on met1 and met2, beside the clock layers (two to
# four times their half-perimeter, up to 1.9 ns of slew). The centre buffer therefore feeds
# a spine of one buffer per channel, each beside the centre passage and fed by the one of
# the next channel towards the centre, so that only the spine's two-pin nets cross the
# macro rows, straight along the passage. Each channel gets two taps on its spine buffer,
# one for its registers and one for its gates, and the trees are built from the taps. A
# register or gate beside a macro row, in the west strip, belongs to the nearest channel.
proc add_driver {net cell name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Channels are the bands of the core that no macro row covers, from south to north.
proc channels {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            lappend rows [list [$box yMin] [$box yMax]]
        }
    }
    set bands {}
    set bottom [$core yMin]
    foreach row [lsort -integer -index 0 $rows] {
        lassign $row low high
        if {$low > $bottom} {
            lappend bands [list $bottom $low]
        }
        set bottom [expr {max($bottom, $high)}]
    }
    if {[$core yMax] > $bottom} {
        lappend bands [list $bottom [$core yMax]]
    }
    return $bands
}

proc channel_of {bands y} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $bands]} {incr index} {
        lassign [lindex $bands $index] low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

set bands [channels]
set centre_band [channel_of $bands $centre_y]
puts "channels for the clock spine: [llength $bands], the centre in channel $centre_band"
set roots {}
set root_buffers {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    set pin_buffer [add_stage [$bterm getNet] $trunk_cell clock_pin_$name $pin_x $pin_y]
    set net [[$pin_buffer findITerm X] getNet]
    set centre_buffer [add_stage $net $trunk_cell clock_centre_$name $centre_x $centre_y]
    add_repeaters $net $pin_x $pin_y [$centre_buffer findITerm A] clock_trunk_$name
    set centre_net [[$centre_buffer findITerm X] getNet]

    # Sinks by channel: the registers on the centre net and this clock's gates.
    set register_sinks [dict create]
    foreach iterm [$centre_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend register_sinks [channel_of $bands $y] $iterm
        }
    }
    set gate_sinks [dict create]
    foreach item $gates {
        lassign $item gate gate_clock
        if {$gate_clock eq $name} {
            lassign [centre [$gate getBBox]] x y
            dict lappend gate_sinks [channel_of $bands $y] [$gate findITerm CLK]
        }
    }
    set used [concat [dict keys $register_sinks] [dict keys $gate_sinks]]
    set lowest [tcl::mathfunc::min $centre_band {*}$used]
    set highest [tcl::mathfunc::max $centre_band {*}$used]

    # The spine: the centre net serves the centre channel, and each further channel's
    # buffer is fed from the channel next to it towards the centre.
    set spine [dict create $centre_band $centre_net]
    for {set band [expr {$centre_band + 1}]} {$band <= $highest} {incr band} {
        lassign [lindex $bands $band] low high
        set node [add_driver [dict get $spine [expr {$band - 1}]] $trunk_cell clock_spine_${name}_$band \
            $centre_x [expr {($low + $high) / 2}]]
        dict set spine $band [[$node findITerm X] getNet]
    }
    for {set band [expr {$centre_band - 1}]} {$band >= $lowest} {incr band -1} {
        lassign [lindex $bands $band] low high
        set node [add_driver [dict get $spine [expr {$band + 1}]] $trunk_cell clock_spine_${name}_$band \
            $centre_x [expr {($low + $high) / 2}]]
        dict set spine $band [[$node findITerm X] getNet]
    }

    # The taps, at the spine buffer of their channel.
    for {set band $lowest} {$band <= $highest} {incr band} {
        lassign [lindex $bands $band] low high
        set y [expr {$band == $centre_band ? $centre_y : ($low + $high) / 2}]
        foreach {kind sinks} [list centre $register_sinks gates $gate_sinks] {
            if {[dict exists $sinks $band]} {
                set tap [add_stage [dict get $spine $band] $trunk_cell clock_${kind}_${name}_$band $centre_x $y \
                    [dict get $sinks $band]]
                lappend roots [[[$tap findITerm X] getNet] getName]
                lappend root_buffers $tap
                puts [format "clock %s channel %d: %d %s sinks" $name $band [llength [dict get $sinks $band]] \
                    [expr {$kind eq "centre" ? "register" : "gate"}]]
            }
        }
    }
}

# TREES
# The registers and the gates get a tree each, and the padding below balances the branches
# of both. The tree builder is kept from balancing by the gates' insertion delay, which is
# left to the padding. Clock nets get no non-default rule: the passages past the macro rows
# have no room for double spacing, and the global router spends round after round taking
# such rules off again.
set_cts_config -root_buf $trunk_cell -buf_list $::env(CLOCK_BUFFERS)
clock_tree_synthesis -clk_nets $roots -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -apply_ndr none -no_insertion_delay

# The tree builder builds from a driven net and puts a root buffer of its own on it, so the
# centre buffers, which only drove those nets, are taken out again.
foreach root $root_buffers {
    set input [[$root findITerm A] getNet]
    set output [[$root findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $output
}

# New stages go in on top of the cells they feed, and their delay is only known once they
# are legalized, so the steps below are measured on a legal placement. A tie cell beside
# some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# LONG LEAVES
# The tree builder drives a clock with few registers, such as s_axi_aclk, from the branch
# points of its tree over long wires. A leaf with a register farther than CLOCK_GROUP_SPAN
# from its buffer has all its registers grouped, so that it drives only group buffers and
# each group can be padded on its own.
set before $group_buffers
foreach clock [all_clocks] {
    foreach net [dict keys [leaf_nets $clock]] {
        set driver [[$net getFirstOutput] getInst]
        if {![is_buffer $driver] || [string match clock_group_* [$driver getName]]} {
            continue
        }
        lassign [centre [$driver getBBox]] driver_x driver_y
        set registers [leaf_registers $net]
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $group_span} {
                group_registers $net $registers
                break
            }
        }
    }
}
puts "group buffers for long leaves: [expr {$group_buffers - $before}]"

# SRAM LEAVES
# Each SRAM clock pin joins the nearby leaf whose registers arrive closest to the mean of its
# partners: the write registers for clk0, the read-address and capture registers for clk1.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc partner_registers {pin} {
    set macro [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin lib_pin_name] eq "clk0"} {
        set ends [get_fanin -to [get_pins [lmap name {addr0* din0* wmask0* csb0 web0} {string cat $macro/$name}]] \
            -startpoints_only -flat]
    } else {
        set ends [concat [get_fanin -to [get_pins [lmap name {addr1* csb1} {string cat $macro/$name}]] -startpoints_only -flat] \
            [get_fanout -from [get_pins $macro/dout1*] -endpoints_only -flat]]
    }
    set found {}
    foreach end $ends {
        if {[get_property $end is_port]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
            if {![[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] isBlock]} {
                dict set found $clock_pin 1
            }
        }
    }
    return [dict keys $found]
}

set radius [expr {$::env(CLOCK_MACRO_RADIUS) * $dbu}]
foreach macro_pin $macro_clock_pins {
    lassign $macro_pin iterm pin clock
    set partners [partner_registers $pin]
    if {![llength $partners]} {
        error "[get_full_name $pin] has no partner register"
    }
    set target [mean [lmap partner $partners {get_property $partner arrival_max_rise}]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    dict for {net gated} [leaf_nets [get_clocks $clock]] {
        set driver [[$net getFirstOutput] getInst]
        if {$gated || ![is_buffer $driver]} {
            continue
        }
        lassign [centre [$driver getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set time [registers_mean [leaf_registers $net]]
        set cost [expr {$distance <= $radius ? abs($time - $target) : 1e3 + $distance / double($radius)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_time $time
        }
    }
    $iterm connect $best
    puts [format "%s joins %s, %.3f ns against partners %.3f ns" [get_full_name $pin] [$best getName] $best_time $target]
}

# BRANCH PADDING
# Each branch whose latest register arrives well before the clock's target gets buffer
# stages at its top, as many whole steps as its latest register allows, so that one early
# branch costs a few stages and no register is pushed past the target. A stage loads its
# parent net less than the buffer it feeds, so padding one branch speeds up its siblings,
# and two more rounds take up what the first one left. SRAM clock pins follow their leaf and
# are not counted, since they lie at the end of a longer wire than its registers. Paths
# between the clocks are timed as synchronous, so s_axi_aclk is padded towards the target
# of clk.
proc latest {net} {
    global latest_time
    if {[dict exists $latest_time $net]} {
        return [dict get $latest_time $net]
    }
    set times [flop_arrivals $net]
    foreach child [children $net] {
        lappend times [latest [lindex $child 1]]
    }
    set time [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : "-Inf"}]
    dict set latest_time $net $time
    return $time
}

proc pad_branches {net added target step} {
    global pad_index padded
    foreach child [children $net] {
        lassign $child input output
        set stages [expr {int(floor(($target - [latest $output] - $added) / $step))}]
        if {$stages > 0} {
            lassign [centre [[$input getInst] getBBox]] x y
            set loads [list $input]
            for {set stage 0} {$stage < $stages} {incr stage} {
                set inst [add_stage $net $::pad_cell clock_pad_[incr pad_index] $x $y $loads]
                set loads [list [$inst findITerm A]]
            }
            incr padded $stages
        }
        pad_branches $output [expr {$added + max($stages, 0) * $step}] $target $step
    }
}

proc target_time {clock} {
    set times [lsort -real [clock_arrivals $clock]]
    return [lindex $times [expr {int($::env(CLOCK_PAD_QUANTILE) * ([llength $times] - 1))}]]
}

# A gate whose registers come in more than half a step after the target, mostly one that
# drives a large bank through group buffers, first moves up one level of the gate tree,
# where it comes early and is padded.
proc lift_late_gates {gates target step} {
    global latest_time
    set lifted 0
    foreach item $gates {
        set gate [lindex $item 0]
        set clock_pin [$gate findITerm CLK]
        if {[latest [[$gate findITerm GCLK] getNet]] <= $target + $step / 2} {
            continue
        }
        set driver [[[$clock_pin getNet] getFirstOutput] getInst]
        if {[is_buffer $driver] && ![string match clock_* [$driver getName]]} {
            $clock_pin disconnect
            $clock_pin connect [[$driver findITerm A] getNet]
            incr lifted
        }
    }
    return $lifted
}

set pad_index 0
set step $::env(CLOCK_PAD_STEP)
foreach round {1 2 3} {
    estimate_parasitics -placement
    set target [target_time [get_clocks clk]]
    set latest_time {}
    set lifted [lift_late_gates $gates $target $step]
    if {$lifted} {
        estimate_parasitics -placement
        set latest_time {}
    }
    set padded 0
    foreach clock [all_clocks] {
        set pin_buffer [$block findInst clock_pin_[get_name $clock]]
        pad_branches [[$pin_buffer findITerm X] getNet] 0.0 $target $step
    }
    puts [format "round %d: %d late gates moved up, branches padded towards %.3f ns with %d stages" \
        $round $lifted $target $padded]
    detailed_placement
}

# PORT REGISTERS
# Port budgets count from the mean arrival of a clock's registers, so the registers on port
# paths are trimmed towards that mean. A leaf that comes early gets buffer stages in front
# of its registers, and a late one behind a gate has its gate moved up one level of the tree.
proc port_leaves {patterns} {
    set pins {}
    set inputs [get_ports -quiet $patterns -filter "direction==input"]
    set outputs [get_ports -quiet $patterns -filter "direction==output"]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $pin is_port]} {
            lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            lappend pins $pin
        }
    }
    set nets {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[$iterm getInst] isBlock]} {
            dict set nets [$iterm getNet] 1
        }
    }
    return [dict keys $nets]
}

proc gate_above {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return $inst
        }
        if {![is_buffer $inst] || [string match clock_* [$inst getName]]} {
            return "NULL"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc trim_port_leaves {nets step} {
    global pad_index
    estimate_parasitics -placement
    set means {}
    foreach clock [all_clocks] {
        dict set means [get_name $clock] [clock_mean $clock]
    }
    set padded 0
    set lifted {}
    foreach net $nets {
        set registers [leaf_registers $net]
        set clock [get_name [lindex [get_property [sta_pin [lindex $registers 0]] clocks] 0]]
        set offset [expr {[registers_mean $registers] - [dict get $means $clock]}]
        if {$offset <= -$step} {
            set driver [[$net getFirstOutput] getInst]
            set cell [expr {[is_buffer $driver] ? [[$driver getMaster] getName] : $::env(CLOCK_LEAF_CELL)}]
            lassign [centre [$driver getBBox]] x y
            set loads $registers
            for {set stage 0} {$stage < int(-$offset / $step)} {incr stage} {
                set inst [add_stage $net $cell clock_pad_[incr pad_index] $x $y $loads]
                set loads [list [$inst findITerm A]]
                set cell $::pad_cell
                incr padded
            }
        } elseif {$offset >= $step} {
            set gate [gate_above $net]
            if {$gate eq "NULL" || [dict exists $lifted $gate]} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set driver [[[$clock_pin getNet] getFirstOutput] getInst]
            if {[is_buffer $driver] && ![string match clock_* [$driver getName]]} {
                $clock_pin disconnect
                $clock_pin connect [[$driver findITerm A] getNet]
                dict set lifted $gate 1
            }
        }
    }
    puts [format "port register leaves: %d, %d stages added, %d gates moved up" [llength $nets] $padded [dict size $lifted]]
}

set port_nets [port_leaves $::env(CLOCK_PORT_PATTERNS)]
trim_port_leaves $port_nets $::env(CLOCK_PAD_STEP)
set port_nets [port_leaves $::env(CLOCK_PORT_PATTERNS)]
trim_port_leaves $port_nets $::env(CLOCK_PAD_STEP)

# INSERTION DELAY OF BOTH CLOCKS
# Paths between clk and s_axi_aclk are timed as synchronous, so the clock that arrives
# earlier gets delay stages between its port and its pin buffer, where both nets are short,
# coarse ones first and then fine ones. A stage goes in only while the early clock is behind
# by three quarters of it, since a stage comes out somewhat longer than its step, and the
# later clock never gets one, so that the two do not take turns.
proc insertion_difference {} {
    detailed_placement
    estimate_parasitics -placement
    set difference [expr {[clock_mean [get_clocks clk]] - [clock_mean [get_clocks s_axi_aclk]]}]
    puts [format "mean insertion delay of clk less that of s_axi_aclk: %.3f ns" $difference]
    return $difference
}

set difference [insertion_difference]
set early [expr {$difference > 0 ? "s_axi_aclk" : "clk"}]
set sign [expr {$difference > 0 ? 1 : -1}]
set stages 0
foreach {cell step} [list $::env(CLOCK_DELAY_CELL) $::env(CLOCK_DELAY_STEP) $pad_cell $::env(CLOCK_PAD_STEP)] {
    while {$sign * $difference > 0.75 * $step && $stages < $::env(CLOCK_BALANCE_STAGES)} {
        set input [[$block findInst clock_pin_$early] findITerm A]
        lassign [centre [[$input getInst] getBBox]] x y
        add_stage [$input getNet] $cell clock_delay_${early}_$stages $x $y [list $input]
        incr stages
        set difference [insertion_difference]
    }
}

# LEGALIZE
detailed_placement
check_placement -verbose

# FIXED TREE
# The repairs after the tree legalize around their new cells, which moved a pad stage by
# 57 um and its registers by 0.17 ns (run record 11), so every cell of the tree is fixed.
set fixed 0
foreach clock [all_clocks] {
    set nets [list [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach child [children $net] {
                [[lindex $child 0] getInst] setPlacementStatus FIRM
                incr fixed
                lappend next [lindex $child 1]
            }
        }
        set nets $next
    }
}
puts "clock tree cells fixed: $fixed"
global_connect
report_cts
write_db $::env(OUTPUT)
