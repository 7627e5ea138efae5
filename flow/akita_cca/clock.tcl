# Akita-CCA clocks for placement

# Clock ports and the scan chains of each domain
set clock_domains {
    clk_core {0 1 2 3 4 5 6}
    clk_apb {7}
}

# Clock wires are estimated with the clock-rule nets' fitted parasitics (flow/lib/parasitics.tcl)

# Keep two sites free on each side of every cell on a clock-rule net, so that the double-width via stacks at its
# pins find room. With neighbours abutted, the detailed router left 343 short Metal2 and Metal3 jogs of such nets
# beside their cells, a median of 2.9 um past the 2 um pin allowance (own clock_trunk, run rebuild-2).
# Padding lives only in the session, so each stage that legalizes sets it again.
proc pad_clock_rule_cells {} {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            dict set names [[$iterm getInst] getName] 1
        }
    }
    if {[dict size $names]} {
        set_placement_padding -instances [get_cells [dict keys $names]] -left 2 -right 2
    }
    puts "clock: 2 sites of padding on each side of [dict size $names] cells on clock-rule nets"
}
