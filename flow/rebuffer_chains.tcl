# REBUFFER CHAINS
# repair_timing can string dozens of buffers in series on one path and then fail on it: in
# run 37 a chain of 24 buf_2 cells added 5.7 ns to an estimator's product path (run record
# 13). Chains of at least min_length such buffers, each driving only the next, are removed
# whole; the caller repairs again. Returns the number of buffers removed.
proc remove_rebuffer_chains {min_length} {
    set block [ord::get_db_block]
    set next {}
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match "*rebuffer*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
            dict set buffers [$inst getName] $inst
        }
    }
    dict for {name inst} $buffers {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [[$iterm getInst] getName]
            }
        }
        if {[llength $sinks] == 1 && [llength [$output getBTerms]] == 0 && [dict exists $buffers [lindex $sinks 0]]} {
            dict set next $name [lindex $sinks 0]
        }
    }
    set targets [dict values $next]
    set removed {}
    dict for {name inst} $buffers {
        if {$name in $targets || ![dict exists $next $name]} {
            continue
        }
        set chain [list $name]
        set current $name
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend chain $current
        }
        if {[llength $chain] >= $min_length} {
            lappend removed {*}$chain
        }
    }
    if {[llength $removed] == 0} {
        return 0
    }
    # remove_buffers strips every buffer, the clock tree's too, when its argument is empty or
    # matches nothing, so it gets the timing instances themselves and the count is checked.
    set instances {}
    foreach name $removed {
        set instance [sta::find_instance $name]
        if {$instance eq "NULL" || $instance eq ""} {
            error "no timing instance for $name"
        }
        lappend instances $instance
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$instances
    set gone [expr {$before - [llength [$block getInsts]]}]
    if {$gone != [llength $removed]} {
        error "remove_buffers removed $gone cells for [llength $removed] chained buffers"
    }
    puts "removed [llength $removed] buffers in rebuffer chains of at least $min_length"
    return [llength $removed]
}
