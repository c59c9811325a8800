# PARASITICS AND LAYERS
source $::env(PLATFORM_DIR)/setRC.tcl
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
