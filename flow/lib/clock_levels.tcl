# Clock net levels: the check that the tree stage runs before it puts the clock rule on the nets above the leaf level

# Every clock net must drive either clock-passing cells only or none, since the clock rule goes on the first kind
# and the trunk check calls a net above the leaf level as soon as it drives one such cell. Fails on a net with both,
# and on a driven net with no load, which would take the rule and leave the clock pass a net with nothing to route.
proc check_clock_levels {} {
    upvar #0 block block
    set mixed {}
    set unloaded {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[$net getFirstOutput] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend unloaded [$net getName]
        }
        set passing 0
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ([string match sg13g2_buf_* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1")} {
                incr passing
            } else {
                incr other
            }
        }
        if {$passing && $other} {
            lappend mixed [$net getName]
        }
    }
    if {[llength $mixed]} {
        error "clock: [llength $mixed] clock nets drive both clock-passing cells and other loads: [join $mixed { }]"
    }
    if {[llength $unloaded]} {
        error "clock: [llength $unloaded] clock nets have a driver and no load: [join $unloaded { }]"
    }
    puts "clock: every clock net has a load and drives either clock-passing cells only or none"
}
