# Akita-CCA clocks for placement

# Clock ports and the scan chains of each domain
set clock_domains {
    clk_core {0 1 2 3 4 5 6}
    clk_apb {7}
}

# Clock wires are estimated with the clock-rule nets' fitted parasitics (flow/lib/parasitics.tcl)


# The global router sees the clock-rule nets without their rule in incremental sessions. With the rule it dropped
# the rule of a congested net (GRT-0273) and then stopped with a heap underflow (GRT-0183): in run rebuild-3 in the
# ECO's antenna repair, on mem_rdata[157], and in run rebuild-4 in the global-route stage's timing repair, on the
# delay net that it had dropped. The first global route keeps the rule, and the detailed router routes every such
# net with it, since the rule goes back before the session ends.
proc lift_clock_rules {} {
    set ::clock_rules [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set ::clock_rules [$net getName] [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
}
proc restore_clock_rules {} {
    dict for {name entry} $::clock_rules {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
}
