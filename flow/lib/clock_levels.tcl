# Clock net levels: the check that the tree stage runs before it puts the clock rule on the nets above the leaf level

# Every clock net must drive either clock-passing cells only or none, since the clock rule goes on the first kind
# and the trunk check calls a net above the leaf level as soon as it drives one such cell. Fails on a net with both.
proc check_clock_levels {} {
    upvar #0 block block
    set mixed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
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
    puts "clock: every clock net drives either clock-passing cells only or none"
}
