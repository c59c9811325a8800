read_db $::env(INPUT)
source $::env(FLOW_DIR)/libraries.tcl

# CONSTRAINTS AFTER THE TREE
# With the tree built the SDC propagates the clocks and counts the port budgets from the
# registers' mean arrival, so it is read again here.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_thread_count $::env(THREADS)
check_constraints 0
estimate_parasitics -placement

# USEFUL SKEW
# Two kinds of register launch long paths that end on registers of a common leaf arrival:
# the front ends' lead registers, whose chain through eight front ends and the deskew's
# stall ends at the front ends' write state and holding gates (run 45's sign-off run:
# -1.037 ns, the gates being clocked ahead of their registers), and the core reset
# synchronizer's last stage, whose tree reaches every register. The gap estimators' input
# registers, which feed the partial products, were tried as a third group and left out:
# moved 1 to 3 levels up they came 0.118 ns earlier on average and some 0.2 ns later, once
# their own leaf buffers were in, and without those buffers a state store register ended
# 0.839 ns after the mean of clk (run record 16). Each group is clocked
# CLOCK_EARLY_NS ahead of its mean arrival: every register takes its clock from the net of
# its leaf or of a buffer up to three levels above it, whichever arrives closest to that
# target, so that the lead registers keep a common arrival among themselves (the chain also
# runs from lead register to lead register). What they capture is local and has the time to
# spare, and their hold is repaired below with the rest.
set useful_skew_groups [dict create \
    lead {^g_track\[\d+\]\.u_fe/lead\$_SDFF_PN0_$} \
    reset {^u_core_reset_sync/stage_4\$_DFF_P_$}]
set block [ord::get_db_block]
set useful_skew_members [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict for {group pattern} $useful_skew_groups {
        if {[regexp $pattern $name]} {
            dict lappend useful_skew_members $group [list $name $inst]
        }
    }
}
estimate_parasitics -placement
set useful_skew_moves {}
set useful_skew_nets [dict create]
dict for {group pattern} $useful_skew_groups {
    if {![dict exists $useful_skew_members $group]} {
        error "useful skew: no register matches $pattern"
    }
    set members [dict get $useful_skew_members $group]
    set arrivals {}
    foreach member $members {
        lassign $member name inst
        lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $::env(CLOCK_EARLY_NS)}]
    foreach member $members before $arrivals {
        lassign $member name inst
        set clock_pin [$inst findITerm CLK]
        set best_net [$clock_pin getNet]
        set best_time $before
        set best_level 0
        set net $best_net
        for {set level 1} {$level <= 3} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            set parent [$net getFirstOutput]
            if {$parent eq "NULL"} {
                break
            }
            set time [get_property [get_pins "[[$parent getInst] getName]/[[$parent getMTerm] getName]"] arrival_max_rise]
            if {abs($time - $target) < abs($best_time - $target)} {
                set best_net $net
                set best_time $time
                set best_level $level
            }
        }
        if {$best_level > 0} {
            dict lappend useful_skew_nets [list $group $best_net] $clock_pin
        }
        lappend useful_skew_moves [list $group $name $inst $best_level $before [format %.3f $target]]
    }
}
# A net above the leaves that takes more than CLOCK_EARLY_FANOUT of one group's moved
# registers drives them through a leaf buffer of their own, so that the branch below it
# keeps its delay (128 estimator registers moved straight onto such nets left a state store
# register 0.839 ns after the mean of clk, run record 16).
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set useful_skew_buffers 0
set useful_skew_left [dict create]
dict for {key pins} $useful_skew_nets {
    lassign $key group net
    if {[llength $pins] > $::env(CLOCK_EARLY_FANOUT)} {
        set name clock_early_[incr useful_skew_buffers]
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            dict set useful_skew_left [[$pin getNet] getName] 1
            $pin disconnect
            $pin connect $output
            lassign [$pin getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
    } else {
        foreach pin $pins {
            dict set useful_skew_left [[$pin getNet] getName] 1
            $pin disconnect
            $pin connect $net
        }
    }
}
puts "useful skew: $useful_skew_buffers leaf buffers for moved registers"
estimate_parasitics -placement
foreach move $useful_skew_moves {
    lassign $move group name inst level before target
    puts [format "useful skew (%s, target %s ns): %s up %d levels, clock arrival %.3f ns to %.3f ns at the slow corner" \
        $group $target $name $level $before [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]]
}

# The port registers are then held to their clock's mean as on the route (port_clocks.tcl).
# A leaf that the useful skew left without registers loses its buffer first.
source $::env(FLOW_DIR)/port_clocks.tcl
foreach name [dict keys $useful_skew_left] {
    remove_dangling_clock_buffers [$block findNet $name]
}
if {[balance_port_registers]} {
    estimate_parasitics -placement
}

puts "BEFORE REPAIR"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, each against its own worst
# corner. The clock nets are left alone.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source $::env(FLOW_DIR)/rebuffer_chains.tcl
if {[remove_rebuffer_chains 4]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    remove_rebuffer_chains 4
}
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LEGALIZE
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "AFTER REPAIR"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
global_connect
write_db $::env(OUTPUT)
