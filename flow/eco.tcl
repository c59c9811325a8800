# ROUNDS
# Each round runs in a session of its own. In the session that had routed a round, the
# next round's repair_design stopped with RSZ-0074, and in a new session on the written
# database it went through. The rounds run at the detailed router's thread count
# (ROUTE_THREADS), since the router takes most of their time.
proc run_round {round input output buffering} {
    flush stdout
    exec env INPUT=$input OUTPUT=$output ROUND=$round SETUP_BUFFERING=$buffering THREADS=$::env(ROUTE_THREADS) \
        $::env(OPENROAD) -exit -no_init -threads $::env(ROUTE_THREADS) $::env(FLOW_DIR)/eco_round.tcl >@ stdout 2>@ stderr
    set channel [open $::env(WORK)/round_$round.figures]
    set figures [read $channel]
    close $channel
    return $figures
}

set labels {
    setup_wns {{setup WNS at slow (ns)} %.3f}
    setup_tns {{setup TNS at slow (ns)} %.3f}
    hold_wns {{hold WNS at fast (ns)} %.3f}
    hold_tns {{hold TNS at fast (ns)} %.3f}
    slew {{max slew violations} %d}
    capacitance {{max capacitance violations} %d}
    markers {{router markers} %d}
    antennas {{antenna violations (nets)} %d}
    cells {{cells without fill} %d}
}

# A round is kept only if it leaves no figure worse than it found it. Timing counts only
# as far as it falls short of its margin.
proc worse {before after} {
    set found {}
    foreach {key margin} [list setup_wns $::env(ECO_SETUP_MARGIN) hold_wns $::env(ECO_HOLD_MARGIN)] {
        if {min([dict get $after $key], $margin) < min([dict get $before $key], $margin) - 0.001} {
            lappend found [regsub { \([^)]*\)$} [lindex [dict get $::labels $key] 0] {}]
        }
    }
    foreach key {slew capacitance markers antennas} {
        if {[dict get $after $key] > [dict get $before $key]} {
            lappend found [regsub { \([^)]*\)$} [lindex [dict get $::labels $key] 0] {}]
        }
    }
    return $found
}

# ECO_ROUNDS 0 takes the routed database through unchanged, so that a route can be signed
# off before its ECO. Its figures are then the sign-off run's own.
if {$::env(ECO_ROUNDS) == 0} {
    file copy -force $::env(INPUT) $::env(OUTPUT)
    puts "ECO SUMMARY (ECO_ROUNDS 0: the routed database taken through unchanged)"
    exit
}
if {$::env(ECO_ROUNDS) < 0} {
    error "ECO_ROUNDS must be 0 or more"
}
file delete -force $::env(WORK)
file mkdir $::env(WORK) $::env(REPORTS)

# ROUNDS
# Each round starts from the one before it, also from a round that left a figure worse: a
# round that adds diodes is sized on wire-load estimates for the diodes' nets (EST-0027), and
# only the next round sees their routed wires. The result is the last round that leaves no
# figure worse than the routed database had, or that database itself.
set input $::env(INPUT)
set chosen $input
set kept 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set output $::env(WORK)/round_$round.odb
    set figures [run_round $round $input $output $::env(ECO_SETUP_BUFFERING)]
    if {[dict get $figures result] eq "retry"} {
        set figures [run_round $round $input $output 0]
    }
    if {$round == 1} {
        set before [dict get $figures before]
        set after $before
    }
    if {[dict get $figures result] eq "passed"} {
        break
    }
    set worse [worse $before [dict get $figures after]]
    if {[llength $worse]} {
        puts "round $round leaves [join $worse {, }] worse than the routed database, and is not a result"
    } else {
        set chosen $output
        set after [dict get $figures after]
        set kept $round
    }
    set input $output
}

# RESULT
file copy -force $chosen $::env(OUTPUT)
puts "ECO SUMMARY (result: [expr {$kept ? "round $kept" : "the routed database"}])"
puts [format "%-30s %10s %10s" figure before after]
dict for {key entry} $labels {
    lassign $entry label format
    puts [format "%-30s %10s %10s" $label [format $format [dict get $before $key]] [format $format [dict get $after $key]]]
}

set markers [dict get $after markers]
if {$markers > 0} {
    if {!$::env(DETAIL_ROUTE_ALLOW_MARKERS)} {
        error "the ECO's database has $markers router markers, listed in the eco_*_drc.rpt reports"
    }
    puts "WARNING the ECO's database has $markers router markers, carried on to the final views"
}
