read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set round $::env(ROUND)
set diode_round [expr {$round in $::env(ECO_DIODE_ROUNDS)}]

# ROUTED FIGURES
# Extraction rewrites the routed wires of the session that runs it, and the router then
# finds shorts and spacing errors all over the design. Each database is therefore checked
# and extracted in a session of its own, and only the SPEF is read back. A round starts
# from the database that the round before it wrote, so that round's SPEF and router check
# are taken over.
proc count_markers {report} {
    set channel [open $report]
    set count 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc routed_figures {state database} {
    set spef $::env(WORK)/$state.spef
    set spef_fast $::env(WORK)/${state}_fast.spef
    set drc $::env(REPORTS)/eco_${state}_drc.rpt
    if {![file exists $spef] || ![file exists $spef_fast] || ![file exists $drc]} {
        file delete $drc
        flush stdout
        exec env INPUT=$database OUTPUT=$spef OUTPUT_FAST=$spef_fast DRC_REPORT=$drc $::env(OPENROAD) -exit -no_init \
            -threads $::env(THREADS) $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef_fast

    report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS)/eco_${state}_electrical.rpt
    set figures [dict create \
        setup_wns [sta::worst_slack -max -corner slow] \
        setup_tns [sta::total_negative_slack -max -corner slow] \
        hold_wns [sta::worst_slack -min -corner fast] \
        hold_tns [sta::total_negative_slack -min -corner fast] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        markers [count_markers $drc] \
        antennas [check_antennas -report_file $::env(REPORTS)/eco_${state}_antennas.txt] \
        cells [llength [lsearch -all -inline -not -exact [lmap inst [$::block getInsts] {[$inst getMaster] getType}] CORE_SPACER]]]
    puts [format "ECO FIGURES %s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast),\
        %d slew, %d capacitance, %d router markers, %d antenna nets, %d cells without fill" $state {*}[dict values $figures]]
    return $figures
}

proc write_figures {before after result} {
    set channel [open $::env(WORK)/round_$::round.figures w]
    puts $channel [list before $before after $after result $result]
    close $channel
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# BEFORE
puts "ECO ROUND $round"
set input_state [expr {$round == 1 ? "input" : "round_[expr {$round - 1}]"}]
set before [routed_figures $input_state $::env(INPUT)]
set input_drc $::env(REPORTS)/eco_${input_state}_drc.rpt
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set timing_met [expr {[dict get $before setup_wns] >= $setup_margin && [dict get $before hold_wns] >= $hold_margin
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0}]
if {$timing_met && ([dict get $before antennas] == 0 || !$diode_round)
    && ([dict get $before markers] == 0 || !$::env(ECO_INPUT_MARKERS))} {
    puts "round $round: nothing to fix beyond the margins, database passed through"
    write_figures $before $before passed
    exit
}
set drc_report $::env(REPORTS)/eco_route_drc_$round.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNAS
# Each of the round's detailed routes is a new route of the whole design from the guides
# (run record 16: 31,139 markers after the first pass for 331 opened nets), so the diodes
# go in before the round's route, judged on the routed wires with ECO_ANTENNA_MARGIN on the ratio,
# and the one route connects them with the repair's cells. The repair's own incremental
# global route accepts the overflow along the macros' pin edges (-allow_congestion); without
# it that route stopped with GRT-0232 (run record 15). ECO_ANTENNA_ROUNDS further rounds of
# repair and route follow the round's route, each a whole route again. The rounds run on
# the database without fill.
proc repair_antennas_before_route {} {
    set found [check_antennas]
    puts "round $::round: $found antenna nets before the route"
    if {!$::diode_round} {
        puts "round $::round: no diodes in this round (ECO_DIODE_ROUNDS), $found antenna nets left as they are"
        return
    }
    if {$found > 0} {
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        # On detailed wires the repair takes one iteration (GRT-0121): the wires do not change
        # between iterations, so each further one adds diodes to the same nets again (7,797
        # diodes for 866 nets in five iterations on run 43's route, run record 15).
        set present {}
        foreach inst [$::block getInsts] {
            dict set present [$inst getName] 1
        }
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ECO_ANTENNA_MARGIN) -allow_congestion
        # The repair's own legalization placed diodes inside the tie cells' padding (DPL-0033
        # in run 53's second attempt), so the diodes alone are legalized again with it.
        set locked {}
        foreach inst [$::block getInsts] {
            if {[dict exists $present [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "round $::round: [expr {[llength [$::block getInsts]] - [dict size $present]}] diodes added"
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
    }
}

# With the old wires in place, the router stopped in its second pass with DRT-1231 (a pin
# of a cell that the round had not touched without an access point; run 53's third
# attempt). Since it routes every net from its guide anyway, every signal wire is taken out
# and the guides are kept, unless ECO_ROUTE_KEEP_WIRES is 1 (route_round below).
proc destroy_signal_wires {} {
    set destroyed 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "round $::round: wires of $destroyed signal nets taken out, their guides kept"
}

# MARKERS LEFT
# A route can keep a few markers that its later passes do not clear: run 54's route kept two
# met1 shorts between the inputs of one nand2 beside a met4 strap's via stack from pass 33 to
# pass 52. The nets of each marker, and every net on a cell within ECO_MARKER_RADIUS um of
# it, lose their wires and are routed again from their guides, with every other wire in
# place, so that the router starts that spot afresh.
proc read_markers {drc_report} {
    set markers {}
    set channel [open $drc_report]
    set nets {}
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            set nets {}
        } elseif {[string match "srcs:*" $line]} {
            foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[string match "net:*" $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line \
            -> x0 y0 x1 y1 layer]} {
            lappend markers [list $nets $x0 $y0 $x1 $y1 $layer]
        }
    }
    close $channel
    if {[llength $markers] != [count_markers $drc_report]} {
        error "$drc_report: [count_markers $drc_report] markers, but [llength $markers] with a box"
    }
    return $markers
}

# The nets of each marker, and every signal net on a cell within ECO_MARKER_RADIUS um of
# it, lose their wires; the count of nets whose wires were taken out is returned.
proc destroy_marker_nets {markers verbose} {
    set dbu [$::block getDbUnitsPerMicron]
    set radius [expr {$::env(ECO_MARKER_RADIUS) * $dbu}]
    set nets {}
    foreach marker $markers {
        lassign $marker names x0 y0 x1 y1 layer
        if {$verbose} {
            puts "round $::round: marker on $layer at ($x0 $y0) ($x1 $y1), nets $names"
        }
        foreach name $names {
            dict set nets $name 1
        }
        set left [expr {$x0 * $dbu - $radius}]
        set right [expr {$x1 * $dbu + $radius}]
        set bottom [expr {$y0 * $dbu - $radius}]
        set top [expr {$y1 * $dbu + $radius}]
        foreach inst [$::block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "marker net $name is not in the design"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

proc repair_markers {drc_report} {
    for {set attempt 1} {$attempt <= $::env(ECO_MARKER_ROUTES)} {incr attempt} {
        set markers [read_markers $drc_report]
        if {![llength $markers]} {
            return
        }
        if {[llength $markers] > $::env(ECO_MARKER_LIMIT)} {
            puts "round $::round: [llength $markers] markers left, more than ECO_MARKER_LIMIT, not routed again"
            return
        }
        set destroyed [destroy_marker_nets $markers 1]
        puts "round $::round: marker route $attempt, wires of $destroyed nets taken out around [llength $markers] markers"
        route_kept $drc_report
    }
}

# A route with the other wires in place can stop with DRT-1231 on a pin that the round had
# not touched (run 53's third attempt). The nets of every cell named in the message then
# lose their wires too, and the route is run again, up to ECO_ROUTE_RETRIES times.
proc route_kept {drc_report} {
    for {set attempt 0} {1} {incr attempt} {
        if {![catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1} \
            message]} {
            return
        }
        if {![string match "*DRT-1231*" $message] || $attempt >= $::env(ECO_ROUTE_RETRIES)} {
            error $message $::errorInfo
        }
        set destroyed 0
        foreach token [regexp -all -inline {[^\s,;:()']+} $message] {
            set named {}
            set net [$::block findNet $token]
            if {$net ne "NULL"} {
                lappend named $net
            }
            set slash [string last / $token]
            if {$slash > 0} {
                set inst [$::block findInst [string range $token 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL"} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getNet] ne "NULL"} {
                            lappend named [$iterm getNet]
                        }
                    }
                }
            }
            foreach net $named {
                if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr destroyed
                }
            }
        }
        if {$destroyed == 0} {
            error "DRT-1231 named no routed net of a cell in the design: $message"
        }
        puts "round $::round: route stopped with DRT-1231, wires of $destroyed more nets taken out, route [expr {$attempt + 2}]"
    }
}

# With ECO_ROUTE_KEEP_WIRES 1 the round's route keeps every wire of the nets whose pins and
# cells did not change, so that only the changed nets are routed; with 0 every signal wire
# is taken out and the guides are kept.
proc route_round {drc_report} {
    if {$::env(ECO_ROUTE_KEEP_WIRES)} {
        route_kept $drc_report
    } else {
        destroy_signal_wires
        detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
    }
    for {set antenna_round 1} {$antenna_round <= $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr antenna_round} {
        repair_antennas_before_route
        if {$::env(ECO_ROUTE_KEEP_WIRES)} {
            route_kept $drc_report
        } else {
            destroy_signal_wires
            detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -output_drc $drc_report -verbose 1
        }
    }
    repair_markers $drc_report
}

# MARKERS OF THE INPUT
# The router of a round sees only the nets that the round takes out, so markers that the
# input database holds stay where they are unless their nets are taken out too. With
# ECO_INPUT_MARKERS 1 the nets of every marker of the input (the routing check of the round's
# BEFORE figures) and the nets on cells within ECO_MARKER_RADIUS um of it are routed again
# with the round's own changes, in the same route.
proc route_input_markers {} {
    if {!$::env(ECO_INPUT_MARKERS)} {
        return
    }
    set markers [read_markers $::input_drc]
    if {![llength $markers]} {
        return
    }
    set destroyed [destroy_marker_nets $markers 0]
    puts "round $::round: wires of $destroyed more nets taken out around the input's [llength $markers] markers"
}

proc finish_round {drc_report} {
    global_connect
    if {![file exists $drc_report]} {
        error "the round's router report $drc_report was not written"
    }
    puts "round $::round: router left [count_markers $drc_report] markers"
    write_db $::env(OUTPUT)
    set after [routed_figures round_$::round $::env(OUTPUT)]
    write_figures $::before $after routed
}

# With timing, slew and capacitance within their margins and antenna nets left, the round
# runs the same steps: the repairs then find nothing, and the diodes' load is timed.
if {$timing_met} {
    puts "round $round: timing within its margins, [dict get $before antennas] antenna nets to repair"
}

set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
}
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
}

# REPAIR
# The guides kept in the database are loaded before the incremental route starts.
# Started without them, the resizer stopped with RSZ-0074 (a route that reaches only one
# of its net's pins) as soon as it buffered a net.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "the routed database holds no global route"
}
# The diodes go in ahead of the resizer, so that it sees their load. The round's route is
# a new route of every net, so slew and capacitance are repaired with margins, as on the
# global route: run 53's round, repaired without them, left 47 slew pins where it had found
# one, and was dropped (setup -0.388 to -0.241 ns, antenna nets 395 to 130).
repair_antennas_before_route
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Buffering on the routed database follows the global route restored from the guides. For
# nets that the incremental router had written it stopped with RSZ-0074 (a route that
# reaches only one of its net's pins), and a repair run again in that session left the
# router's usage broken (GRT-0228). The round then ends without a database, and is run
# again in a new session with setup repaired by sizing, pin swaps and cloning only.
set setup_options [expr {$::env(SETUP_BUFFERING) ? {} : {-skip_buffering}}]
if {[catch {repair_timing -setup -setup_margin $setup_margin {*}$setup_options} message]} {
    if {$::env(SETUP_BUFFERING) && [string match "*RSZ-0074*" $message]} {
        puts "WARNING round $round: setup repair stopped with RSZ-0074, to be run again without buffering"
        write_figures $before $before retry
        exit
    }
    error $message $::errorInfo
}
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# CHANGED CELLS AND NETS
set changed_cells {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        dict set changed_cells $name 1
    } elseif {[dict get $cells $name] ne [cell_state $inst]} {
        incr resized
        dict set changed_cells $name 1
    }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
set changed_nets {}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]} {
        dict set changed_nets [$net getName] 1
    }
}
if {$added == 0 && $resized == 0 && $removed == 0 && [dict size $changed_nets] == 0} {
    global_route -end_incremental -allow_congestion
    set input_markers [expr {$::env(ECO_INPUT_MARKERS) ? [dict get $before markers] : 0}]
    if {([dict get $before antennas] == 0 || !$diode_round) && $input_markers == 0} {
        puts "round $round: the repair changed nothing, database passed through"
        write_figures $before $before passed
        exit
    }
    puts "round $round: the repair changed nothing, [dict get $before antennas] antenna nets to repair,\
        $input_markers router markers to route again"
    route_input_markers
    route_round $drc_report
    finish_round $drc_report
    exit
}

# LEGALIZE
# Fill is taken out so that the new cells find room.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
}
# The unchanged cells are locked through the legalizer, except those within ECO_MOVE_WINDOW
# um of a new or resized cell. With every unchanged cell locked, the legalizer carried a
# resized cell to the nearest gap, up to 90.8 um away (run 68), and its nets then crossed
# wires that the round keeps; with its neighbours free, they make room and the resized cell
# stays within a few um of its place (run record 24). Every cell that moves counts as
# changed below, and its nets are routed again.
set dbu [$block getDbUnitsPerMicron]
set window [expr {$::env(ECO_MOVE_WINDOW) * $dbu}]
set bin [expr {20 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
        for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
            dict lappend bins "$i $j" $inst
        }
    }
}
# The diodes were legalized on their own (repair_antennas_before_route) and free nothing.
set free {}
foreach name [dict keys $changed_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $window}]
    set right [expr {[$box xMax] + $window}]
    set bottom [expr {[$box yMin] - $window}]
    set top [expr {[$box yMax] + $window}]
    for {set i [expr {max(0, $left) / $bin}]} {$i <= $right / $bin} {incr i} {
        for {set j [expr {max(0, $bottom) / $bin}]} {$j <= $top / $bin} {incr j} {
            if {![dict exists $bins "$i $j"]} {
                continue
            }
            foreach other [dict get $bins "$i $j"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $left || [$other_box xMin] > $right || [$other_box yMax] < $bottom
                    || [$other_box yMin] > $top} {
                    continue
                }
                dict set free [$other getName] 1
            }
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]
        && ![dict exists $free [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "round $round: [dict size $free] unchanged cells within ECO_MOVE_WINDOW free to move"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        continue
    }
    lassign [dict get $cells $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
        incr moved
        set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    }
}
puts [format "round %d: legalizing moved %d cells, the farthest by %.1f um" $round $moved $farthest]
check_placement -verbose
global_connect

# WIRES OF CHANGED NETS
# A net keeps its wires only while its pins and the cells on them stay as they were.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] ne [cell_state $inst]} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set touched [dict exists $changed_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        incr rerouted
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "round $round: $added cells added, $resized resized or moved, $removed removed, $fillers fill cells taken out,\
    $rerouted nets to route"
route_input_markers
# The route accepts the overflow along the macros' pin edges, as the first route does
# (global_route.tcl); without -allow_congestion it stopped with GRT-0116.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS)/eco_congestion_$round.rpt

# DETAILED ROUTE
route_round $drc_report
finish_round $drc_report
