# PARASITICS AND LAYERS
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off reads the slow corner with the kit's maximum extraction rules, and the platform's
# values above stand for the nominal ones. On run 45's routed database the maximum rules
# gave 6% more capacitance and 17% more resistance than the flow's nominal extraction, in
# sum over all nets, and with them the flow's timer read the sign-off run's worst setup
# slack (-1.020 against -1.037 ns; -0.667 ns with the nominal rules; run record 16). The
# slow corner's estimates are scaled by these sums, so that every repair aims at the
# figure that sign-off will read.
set slow_rc_scale {capacitance 1.06 resistance 1.17}
if {[sta::find_scene slow] ne "NULL"} {
    set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $rc_file] "\n"] {
        if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)$} [string trim $line] -> layer c r]} {
            set_layer_rc -corner slow -layer $layer -capacitance [expr {$c * [dict get $slow_rc_scale capacitance]}] \
                -resistance [expr {$r * [dict get $slow_rc_scale resistance]}]
        } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} [string trim $line] -> via r]} {
            set_layer_rc -corner slow -via $via -resistance [expr {$r * [dict get $slow_rc_scale resistance]}]
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -layer (\S+)$} [string trim $line] -> kind layer]} {
            set_wire_rc -corner slow $kind -layer $layer
        } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
            error "the slow corner's wire values: a line of the platform's setRC.tcl is not understood: $line"
        }
    }
    close $rc_file
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, stops the run.
sta::redirect_string_begin
read_sdc $::env(FUNC_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {WARNING|ERROR} $sdc_messages]} {
    error "the SDC did not read cleanly"
}

# Function mode, with scan_en left free so that the shift paths are timed and repaired
# for hold as well. The scan enable is then held to the core clock from an early launch.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 2.0 [get_ports scan_en]

# Once the tree is built the scan enable's delay counts from the registers' mean arrival, as
# the port budgets do. Against an ideal edge its hold would look short by the whole
# insertion delay. Scan enable and scan inputs change only at the 20 MHz shift rate, so at
# the core clock only their hold is repaired.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}[at_mean_arrival clk] 2.0 [get_ports scan_en]
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
}

# The scan inputs are released as well, each against the clock of its chain as in the
# shift SDC (chain 15 belongs to s_axi_aclk), so that their paths into the first flop of
# each chain are repaired for hold: run 45's sign-off run read -0.444 ns in shift mode on
# scan_in[15] into the AXI4-Lite reset synchronizer's first stage, which the function
# mode's case analysis had hidden from the flow. The shift SDC's minimum delay is 0 ns
# from the registers' mean arrival.
unset_case_analysis [get_ports {scan_in[*]}]
set core_scan_inputs [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {get_ports scan_in[$index]}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 $core_scan_inputs
    set_input_delay {*}[at_mean_arrival s_axi_aclk] -min 0.0 [get_ports {scan_in[15]}]
} else {
    set_input_delay -clock clk -min 0.0 $core_scan_inputs
    set_input_delay -clock s_axi_aclk -min 0.0 [get_ports {scan_in[15]}]
}
set_false_path -setup -from [get_ports {scan_in[*]}]

# Stops the run on an endpoint without a constraint, an unclocked register or a loop.
# Before stitching, scan pins that have no net yet are passed over. OpenSTA lists the
# first stage of a reset synchronizer although its set_max_delay path is timed, so an
# endpoint that has a timed path is passed over too.
proc check_constraints {skip_open_pins} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set report [sta::redirect_string_end]
    set problems 0
    set skipped 0
    foreach line [split $report "\n"] {
        if {[string match "Warning:*" $line] || [string trim $line] eq ""} {
            continue
        }
        set name [string trim $line]
        set pin [sta::find_pin $name]
        if {$skip_open_pins && $pin ne "NULL" && [$pin net] eq "NULL"} {
            incr skipped
            continue
        }
        if {$pin ne "NULL" && [llength [find_timing_paths -to $pin]] > 0} {
            continue
        }
        puts "  $name"
        incr problems
    }
    puts "constraint check: $problems problems, $skipped open scan pins passed over"
    if {$problems > 0} {
        error "timing setup is incomplete"
    }
}
