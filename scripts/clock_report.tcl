read_db $::env(INPUT)

# ONE CORNER
# Each corner is judged in a session of its own, with its own Liberty only.
set corner $::env(CORNER)
set corner_library [dict get [list slow $::env(SLOW_CORNER) fast $::env(FAST_CORNER)] $corner]
define_corners $corner
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner_library.lib
read_liberty $::env(KIT_DIR)/$::env(SRAM_NAME).lib
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    # Each corner with the kit's rules that sign-off reads there.
    extract_parasitics -ext_model_file $::env(RCX_RULES).[dict get {slow max fast min} $corner].$::env(RCX_RULES_VARIANT)
    # The extraction reaches the timer only through a SPEF: without it the arrivals were
    # those of a database without wires (run 45's report read a mean of 2.675 ns at the
    # slow corner where the timer reads 5.3 ns with the extracted wires).
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "CORNER $corner ($corner_library), parasitics $parasitics"

# FAILURES
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# SINKS
# A sink is the clock pin of a flop. Clock gates have their own subtree and SRAMs are
# compared with their own partners below, so neither counts towards a clock's mean.
proc is_macro {pin} {
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]
}

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "[get_full_name $pin] has no clock arrival"
    }
    return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc format_ns {value} {
    return [format %.3f $value]
}

# A register clocked straight from a clock port means the tree was never built.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach pin [get_fanout -from $source -flat -pin_levels 1] {
            if {[get_property $pin is_register_clock]} {
                fail "[get_name $clock]: [get_full_name $pin] is clocked straight from the port, no tree is built"
                break
            }
        }
    }
}

# TREES
set insertion {}
set sink_time {}
puts ""
puts [format "%-12s %9s %6s %8s %8s %8s %8s" clock period sinks earliest mean latest skew]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[is_macro $pin]} {
            continue
        }
        set time [arrival $pin]
        dict set sink_time $pin $time
        lappend times $time
    }
    if {![llength $times]} {
        fail "$name reaches no register"
        continue
    }
    set mean_time [mean $times]
    dict set insertion $name $mean_time
    dict set clock_period $name $period
    dict set limit $name [expr {max(0.03 * $period, 0.5)}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-12s %9s %6d %8s %8s %8s %8s" $name [format_ns $period] [llength $times] \
        [format_ns $earliest] [format_ns $mean_time] [format_ns $latest] [format_ns [expr {$latest - $earliest}]]]
}
if {[dict exists $insertion clk] && [dict exists $insertion s_axi_aclk]} {
    set difference [expr {[dict get $insertion s_axi_aclk] - [dict get $insertion clk]}]
    puts "mean insertion delay of s_axi_aclk less that of clk: [format_ns $difference] ns"
}

# PORT REGISTERS
# Port budgets count from the mean arrival of a clock's flops, so every flop on a port path
# is held to that mean within 3% of the period or 500 ps, whichever is larger.
proc register_clock_pin {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

proc port_registers {patterns} {
    set found {}
    set inputs [get_ports -quiet $patterns -filter "direction==input"]
    set outputs [get_ports -quiet $patterns -filter "direction==output"]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} {
                continue
            }
            set clock_pin [register_clock_pin $pin]
            if {$clock_pin ne "" && [dict exists $::sink_time $clock_pin]} {
                dict set found $clock_pin 1
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {![get_property $pin is_port] && [dict exists $::sink_time $pin]} {
                dict set found $pin 1
            }
        }
    }
    return [dict keys $found]
}

puts ""
puts [format "%-14s %-12s %9s %8s %8s %8s %8s  %s" interface clock registers earliest latest offset limit verdict]
foreach {interface patterns} {ch_ ch_* m_ m_* ds_ ds_* s_axi_ {s_axi_* irq}} {
    set registers [port_registers $patterns]
    if {![llength $registers]} {
        fail "no register found on the $interface ports"
        continue
    }
    set by_clock {}
    foreach pin $registers {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict lappend by_clock $clock $pin
    }
    dict for {clock pins} $by_clock {
        set offsets {}
        set worst_pin ""
        set worst 0.0
        foreach pin $pins {
            set offset [expr {[dict get $sink_time $pin] - [dict get $insertion $clock]}]
            lappend offsets $offset
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_pin $pin
            }
        }
        set allowed [dict get $limit $clock]
        set verdict [expr {abs($worst) <= $allowed ? "pass" : "FAIL"}]
        puts [format "%-14s %-12s %9d %8s %8s %8s %8s  %s" $interface $clock [llength $pins] \
            [format_ns [tcl::mathfunc::min {*}$offsets]] [format_ns [tcl::mathfunc::max {*}$offsets]] \
            [format_ns $worst] [format_ns $allowed] $verdict]
        if {$verdict ne "pass"} {
            fail "$interface register [get_full_name $worst_pin] is [format_ns $worst] ns from the mean of $clock"
        }
    }
}

# SRAM CLOCK PINS
# clk0 samples what the write registers launch, and clk1 samples the read address and
# launches the read data into the capture registers, so each pin is compared with the mean
# of those partners.
proc partner_pins {macro patterns direction} {
    set found {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $macro/$pattern] {
            if {$direction eq "in"} {
                set ends [get_fanin -to $pin -startpoints_only -flat]
            } else {
                set ends [get_fanout -from $pin -endpoints_only -flat]
            }
            foreach end $ends {
                if {[get_property $end is_port]} {
                    continue
                }
                set clock_pin [expr {$direction eq "in" ? $end : [register_clock_pin $end]}]
                if {$clock_pin ne "" && [dict exists $::sink_time $clock_pin]} {
                    dict set found $clock_pin 1
                }
            }
        }
    }
    return [dict keys $found]
}

puts ""
puts [format "%-44s %-5s %8s %9s %8s %8s %8s  %s" macro pin arrival partners mean difference limit verdict]
set macros [get_cells -quiet -hierarchical -filter "ref_name==$::env(SRAM_NAME)"]
if {![llength $macros]} {
    fail "no $::env(SRAM_NAME) found"
}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    foreach {clock_pin_name partners} {
        clk0 {in {addr0* din0* wmask0* csb0 web0}}
        clk1 {in {addr1* csb1} out {dout1*}}
    } {
        set pin [get_pins $macro/$clock_pin_name]
        set partner_set {}
        foreach {direction patterns} $partners {
            lappend partner_set {*}[partner_pins $macro $patterns $direction]
        }
        set partner_set [lsort -unique $partner_set]
        if {![llength $partner_set]} {
            fail "$macro/$clock_pin_name has no partner register"
            continue
        }
        set times {}
        foreach partner $partner_set {
            lappend times [dict get $sink_time $partner]
        }
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        if {$clock eq ""} {
            fail "$macro/$clock_pin_name is not clocked"
            continue
        }
        set pin_time [arrival $pin]
        set partner_mean [mean $times]
        set difference [expr {$pin_time - $partner_mean}]
        set allowed [dict get $limit $clock]
        set verdict [expr {abs($difference) <= $allowed ? "pass" : "FAIL"}]
        puts [format "%-44s %-5s %8s %9d %8s %8s %8s  %s" $macro $clock_pin_name [format_ns $pin_time] \
            [llength $partner_set] [format_ns $partner_mean] [format_ns $difference] [format_ns $allowed] $verdict]
        if {$verdict ne "pass"} {
            fail "$macro/$clock_pin_name is [format_ns $difference] ns from its partner registers"
        }
    }
}

# VERDICT
puts ""
if {[llength $failures]} {
    error "clock report at the $corner corner: [llength $failures] failures"
}
puts "clock report at the $corner corner: pass"
