# Buffer chains left by timing repair

# Remove every run of at least min_length rebuffer cells in series, each driving only the next, or only
# count them when remove is 0. repair_timing can string dozens of them on a side path and then fail on it.
proc remove_buffer_chains {min_length {remove 1}} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [[$load getInst] getName]
                }
            }
            if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]] && [llength [$net getBTerms]] == 0} {
                dict set next $name [lindex $loads 0]
                dict set has_previous [lindex $loads 0] 1
            }
        }
    }

    # Walk each chain from its first cell
    set names {}
    set chains 0
    dict for {name successor} $next {
        if {[dict exists $has_previous $name]} continue
        set chain [list $name]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= $min_length} {
            lappend names {*}$chain
            incr chains
        }
    }

    # Remove them, never with an empty list, which would strip every buffer and the clock tree too
    if {$remove && [llength $names]} {
        remove_buffers {*}$names
    }
    set verb [expr {$remove ? "removed" : "found"}]
    puts "flow: $verb [llength $names] rebuffer cells in $chains chains of $min_length or more"
    return [llength $names]
}
