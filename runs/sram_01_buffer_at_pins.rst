sram-1: SRAM clock buffer at the SRAM clock pins, to global route
==================================================================

rebuild-13's own ``clock_trunk`` failed on ``clock_sram2_net``: the tree
stage puts each channel's SRAM clock buffer at the channel's west mouth, so
its leaf net runs about 400 um east to the two SRAM clock pins at x 1,108
um; the signal pass routed it on 1,887 um around the held clock wires, and
the ECO put a slew repeater on it (runs/rebuild_13_make_signoff.rst).

This trial moved each SRAM clock buffer into its channel at the centre of
its two clock pins, fed by the column spine along the channel, with this
change to ``flow/akita_cca/clock_tree.tcl`` (not committed)::

    diff --git a/flow/akita_cca/clock_tree.tcl b/flow/akita_cca/clock_tree.tcl
    index f6d2211..1a52a28 100644
    --- a/flow/akita_cca/clock_tree.tcl
    +++ b/flow/akita_cca/clock_tree.tcl
    @@ -689,7 +689,12 @@ foreach channel $channels pins $channel_pins {
         lappend leaf_nets $tap_net
         set sram_clocks [lmap sram $pair {$sram findITerm A_CLK}]
         if {$sram_clock_source eq "early"} {
    -        set buffer [clock_buffer clock_sram$index $clock_tap_cell $mouth_x [expr {$y + 2 * $row_height}]]
    +        # The SRAM buffer stands in the channel at its two clock pins, fed by the column spine along the channel.
    +        # At the channel's mouth it left about 400 um of leaf net to the pins, which the signal pass routed around
    +        # the held clock wires on 1,887 um (clock_sram2_net in run rebuild-13), and the ECO then put a slew
    +        # repeater on that clock net, which clock_trunk fails.
    +        set pins_x [expr {[tcl::mathop::+ {*}[lmap iterm $sram_clocks {lindex [pin_xy $iterm] 0}]] / [llength $sram_clocks]}]
    +        set buffer [clock_buffer clock_sram$index $clock_tap_cell $pins_x [expr {$y + 2 * $row_height}]]
             [$buffer findITerm A] connect $column_net
             incr column_loads
             move_sinks $sram_clocks [clock_net clock_sram$index $buffer]

Run
---

A copy of the working build folder at grt-sib's placement (commit 1d2e5cf's
flow plus the change), ``make global-route``. The tree stage gave the same
632 clock-rule nets and the same worst tree pin slew on the placement
estimate (0.197 ns). Global routing (build folder's global_route.log)::

    global route: after global routing, slow setup -3.081 hold 0.055, fast setup 2.482 hold -0.054
    global route: after design repair, slow setup -1.050 hold 0.055, fast setup 2.478 hold -0.054
    global route: after timing repair, slow setup -0.144 hold 0.192, fast setup 2.583 hold 0.048
    global route: after antenna repair, slow setup -0.388 hold 0.030, fast setup 2.583 hold -0.103

against grt-sib's -0.013 ns setup and -0.003 ns fast hold after antenna
repair (TNS -5.120 ns setup and -7.505 ns fast hold here). Before any
repair, hold was better (fast -0.054 against -0.218 ns), as an earlier SRAM
clock would make it at the SRAM inputs, but the worst setup path after
antenna repair is in the PWM (``u_pwm.group_restart[6]`` to
``u_pwm.g_group[6].u_group.limit_code[50]``), and the run does not show
why antenna repair cost 0.24 ns of setup and 0.15 ns of fast hold. The
clock pass was stopped unfinished to land this record.

The change is not taken: it is judged worse at global route than the flow
it would replace, and its effect on the SRAM clock arrival was not
measured. The SRAM clock nets stay open in signoff/pending.
