# PORT REGISTER CLOCKS
# Port budgets count from a clock's mean register arrival, and sign-off holds every register
# on a port path within 3% of the period or 500 ps of that mean at each corner. The tree is
# balanced on the placement estimate, and the route moves its branches: run 45's routed
# database had one register 0.560 ns after the mean of clk and one 0.763 ns after that of
# s_axi_aclk at the slow corner (limits 0.5 and 0.72), where the placement estimate had
# kept all within 0.12 ns. On the route's own wires, each port register that lies further
# than its limit less PORT_CLOCK_MARGIN from the mean is moved: a late one takes its clock
# from the net above its leaf buffer, and an early one gets a pad stage of its own.

proc pc_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pc_clock_pin {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

# Clock pins of the flops on paths from and to the ports that match the patterns.
proc pc_port_registers {patterns} {
    set found [dict create]
    set inputs [get_ports -quiet $patterns -filter "direction==input"]
    set outputs [get_ports -quiet $patterns -filter "direction==output"]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {![get_property $pin is_port]} {
                set clock_pin [pc_clock_pin $pin]
                if {$clock_pin ne ""} {
                    dict set found [get_full_name $clock_pin] $clock_pin
                }
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $found]
}

proc pc_is_macro {pin} {
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]
}

proc balance_port_registers {} {
    set block [ord::get_db_block]
    set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
    set moves 0
    set registers [pc_port_registers $::env(CLOCK_PORT_PATTERNS)]
    foreach clock [all_clocks] {
        set times {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            if {![pc_is_macro $pin]} {
                lappend times [get_property $pin arrival_max_rise]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set limit [expr {max(0.03 * [get_property $clock period], 0.5)}]
        set bound [expr {$limit - $::env(PORT_CLOCK_MARGIN)}]
        set worst 0.0
        set count 0
        foreach pin $registers {
            if {[pc_is_macro $pin] || [get_name [lindex [get_property $pin clocks] 0]] ne [get_name $clock]} {
                continue
            }
            incr count
            set time [get_property $pin arrival_max_rise]
            set offset [expr {$time - $mean}]
            set worst [expr {max($worst, abs($offset))}]
            if {abs($offset) <= $bound} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set inst [$iterm getInst]
            if {$offset > 0} {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
                    puts [format "port clock: %s %.3f ns after the mean, no buffer above it" [get_full_name $pin] $offset]
                    continue
                }
                set parent [[[$driver getInst] findITerm A] getNet]
                set leaf [$iterm getNet]
                $iterm disconnect
                $iterm connect $parent
                remove_dangling_clock_buffers $leaf
                puts [format "port clock: %s %.3f ns after the mean of %s, now on %s" [get_full_name $pin] $offset \
                    [get_name $clock] [$parent getName]]
            } else {
                set net [$iterm getNet]
                set name port_clock_pad_[incr ::port_clock_pads]
                set pad [odb::dbInst_create $block $pad_master $name]
                set output [odb::dbNet_create $block ${name}_net]
                $output setSigType CLOCK
                $iterm disconnect
                $iterm connect $output
                [$pad findITerm A] connect $net
                [$pad findITerm X] connect $output
                set box [$inst getBBox]
                $pad setLocation [$box xMin] [$box yMin]
                $pad setPlacementStatus PLACED
                puts [format "port clock: %s %.3f ns before the mean of %s, pad stage %s" [get_full_name $pin] \
                    [expr {-$offset}] [get_name $clock] $name]
            }
            incr moves
        }
        puts [format "port clock: %s mean %.3f ns, %d port registers, worst offset %.3f ns against %.3f ns" \
            [get_name $clock] $mean $count $worst $limit]
    }
    return $moves
}
set ::port_clock_pads 0

# A clock buffer whose loads have all been moved away drives a net with a single pin, which
# the global router leaves without a guide and the detailed router then refuses (DRT-0222:
# run 49 stopped on three group buffers whose port registers the route repair had moved up).
# Such a buffer is taken out, and so in turn is any buffer above it that is left without
# loads.
proc remove_dangling_clock_buffers {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads > 0 || $driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        puts "clock buffer [$inst getName] left without loads, taken out"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}
