# Scan chain queries

# Trace a clock pin back to its clock port through buffers, inverters and clock gates
proc clock_port {net {depth 0}} {
    global clock_port_of
    if {[info exists clock_port_of($net)]} {
        return $clock_port_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq "" && $depth < 16} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[[$input getMTerm] getName] ni {CLK A} || [$input getNet] eq "NULL"} continue
                set found [clock_port [$input getNet] [expr {$depth + 1}]]
                if {[dict exists $::clock_domains $found]} {
                    set port $found
                    break
                }
            }
        }
    }
    set clock_port_of($net) $port
    return $port
}

# Order flops along a serpentine, east along the upper half and back west along the lower half
proc serpentine {flops} {
    set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set upper {}
    set lower {}
    foreach flop $flops {
        if {[lindex $flop 2] >= $middle} {
            lappend upper $flop
        } else {
            lappend lower $flop
        }
    }
    return [concat [lsort -real -index 1 $upper] [lsort -real -decreasing -index 1 $lower]]
}

# Tell whether a flop is a synchronizer's first stage: named so, or loaded from a tie cell or another domain
proc first_stage {inst} {
    global sync_first_stage
    foreach pattern $sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    set own [clock_port [[$inst findITerm CLK] getNet]]
    foreach iterm [$data getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL" && [clock_port [$clock_pin getNet]] ne $own} {
            return 1
        }
    }
    return 0
}

# Follow a net back through buffers to the net that drives them
proc through_buffers {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
    return $net
}

