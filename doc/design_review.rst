Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading added cases C1 to C5.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``ref_last`` accepted three cycles before beat 0: coil 63's change is
       written into the new active bank in the cycle the loop first reads
       it, and the nine preload reads of the coupling window find no free
       cycle, so coils 0 to 4 use stale changes or the sweep slips to about
       152 cycles.
     - high
     - Standby window of coils 0 to 8 latched as they are written; a set
       counts for a sweep only if ``ref_last`` was accepted at least five
       cycles before beat 0.
     - ``+test=references``
   * - R2
     - Groups 208 cycles apart put row 6's load at cycle 120 while coils 48
       to 55 are written in cycles 112 to 126; a rule that loads only whole
       rows then blocks row 6 at every period.
     - high
     - Row staging register; all eight shadows of a row written in one
       cycle, and a load in that cycle takes the new row.
     - ``+test=rowload`` and ``+test=workload``
   * - R3
     - With two multipliers and two coils in flight a coil completes about
       every 19 cycles, not 12, and a one-operand reciprocal takes 13 cycles
       a coil.
     - medium
     - Coils overlapped (two in flight with one multiplier, up to four with
       two), a divider that accepts an operand at the coil rate, and the
       per-coil schedule in the specification.
     - ``+test=workload`` (``FIGURE estimator_cycles_per_coil``)
   * - R4
     - Three 24-bit covariance terms need 72 bits; 21 bits each in one word
       is not the 24-bit fixed point required.
     - medium
     - Covariance word holds p11, p22 and p12[15:0]; the parameter word
       holds R, L and p12[23:16].
     - ``+test=estimator``
   * - R5
     - The APB reset clears the holding register just before the core copies
       it, so the core writes zero or a mix into the register that the
       mixed address selects.
     - high
     - Holding registers without reset, loaded only while the handshake is
       idle, copied on the synchronized request edge.
     - ``+test=resets``
   * - R6
     - Nothing cleared the SRAMs, so the first sweep added a random
       integrator; integrators wound up while the PWM was off; a 92% demand
       at 80% bus scaled to a duty of 1.16; a bus word of zero has no
       reciprocal.
     - high
     - Memory initialization after reset, integrators held at zero while the
       PWM is off, a per-sweep voltage limit, anti-windup from the clamps,
       a bus-voltage floor, and a reciprocal of max(vbus, 1).
     - ``+test=extremes``, and every gate-level run, which starts from random memories
   * - R7
     - An idle coil's covariance grows as P/lambda, by 2^20 in about 2,800
       sweeps at lambda 0.995, and the first excited sweep makes R and L
       jump.
     - high
     - Excitation threshold below which the update is skipped, a diagonal
       ceiling, and a bound on p12.
     - ``+test=estimator``
   * - R8
     - Both banks held random words after reset, and a second set started 40
       cycles before a sweep overwrote coils 0 to 39 of a complete bank.
     - medium
     - Bank states empty, filling and complete; ``ref_ready`` low from
       ``ref_last`` until the swap; a partial set keeps filling its bank.
     - ``+test=references``
   * - R9
     - With the SRAM column over the full core height each channel was
       159 um tall and 14% used, while the 380 um control band needed
       0.30 mm2 of cells in 0.44 mm2.
     - high
     - 75 um channels, the stack from the south edge, the estimator north of
       it, a 440 um control band and a 260 um PWM band.
     - Runs grt-1 to grt-4: the channels filled with logic overflowed 11,712
       edges until placement kept them clear (0 in grt-4).
   * - R10
     - About 6,000 flops at 63.5 um2 as scan flops put the planned core at
       56% utilization, not 52%.
     - medium
     - Outline derived from the synthesized netlist before RTL freeze.
     - The floorplan is sized from the synthesized netlist at 52% (61,063
       cells, 9,470 flops, run place-3); the final utilization is measured by
       the own floorplan script, not yet on a routed database.
   * - R11
     - A register clock pin must be within 150 ps at the typical corner,
       about 0.23 ns slow, while the tree was planned to the grade's 0.4 ns.
     - medium
     - Nets that carry clock pins built to 0.2 ns at the slow corner; a
       buffer beside each clock gate.
     - Worst register clock-pin slew 0.13 ns at the slow corner on estimated
       wires (run cts-1); the clock slew script and sign-off's clocks check
       wait for the routed database.
   * - C1
     - With a 48 V bus, a 20 V limit and a 40 V PI demand the limit cuts
       the demand, the duty clamp stays inactive, and an integrator driven
       by the duty clamp alone winds up; the current overshoots when the
       reference reverses.
     - high
     - Anti-windup from the voltage limit and the duty clamp: integration
       stops in the saturated direction whenever either changes the demand.
     - ``+test=extremes``
   * - C2
     - Staggered groups load their duties at different times within a
       sample interval, but the regressor held one voltage per sweep, so
       L is fitted wrongly by group (2 mH for 1 mH in the worked case).
     - medium
     - Regressor voltage is the time-weighted average of the duties of the
       two previous sweeps, with each group's measured load instant; the
       loop state keeps both voltages.
     - ``+test=regressor``
   * - C3
     - Below the bus floor the gates are low, but the integrators keep
       integrating and the estimator fits a decaying current to a voltage
       that no bridge applied.
     - high
     - The bus floor holds the integrators at zero like a disabled PWM, and
       an interval with gates held low marks the regressor invalid.
     - ``+test=extremes``
   * - C4
     - After an APB reset alone, the core still holds a read that waits for
       the sweep and later acknowledges it as the answer to a new write,
       which is then lost.
     - high
     - The core drops a waiting access when the request falls, and the APB
       side sends no request after reset until the synchronized core-busy
       level is low.
     - ``+test=resets``
   * - C5
     - The diagonal ceiling clips p11 and p22 while p12 keeps growing by
       1/lambda until P is rank one, from which RLS never recovers.
     - medium
     - Division by lambda omitted for all three terms when a diagonal would
       pass the ceiling, and p12 squared kept at most 15/16 of p11 p22.
     - ``+test=estimator``

Clock plan revision
-------------------

The clock tree was rebuilt with repeaters on the trunk and spines, a fanout
split below the tree builder and cut pin guides for the clock-rule nets. The
revised clocking section of the flow document was then read against the
requirements by a reviewer who had no part in it, working slew and insertion
at each corner, hold at the SRAM pins, the PWM band's gated clocks and scan
shift through the tree of run ck-1. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Cutting the pin guides of clock-rule nets below Metal4 strands every
       such net that global routing kept inside one or two routing cells:
       27 of 554 nets of run grt-8 have no guide on Metal4 or Metal5.
     - high
     - A net without an upper guide gets Metal4 and Metal5 guides over the
       routing cells of its pins (30 nets in run ck-2).
     - ck-2 route, own ``clock_trunk``
   * - K2
     - The tree builder moves each tap to the middle of its sinks: the
       channel taps went from x 727 um at the column's mouth to x 1,109 um,
       so the column spine ran east along channel 2 and back west along
       channel 1 again.
     - medium
     - Every upper-level cell is put back where the trunk script placed it
       after the tree builder (46 cells in run ck-2).
     - ck-2
   * - K3
     - The groups are balanced on the placement estimate. On global routes
       their means spread from 0.117 ns to 0.208 ns (run grt-8), so paths
       between taps see skew that repair must pay for.
     - medium
     - Not yet fixed: the means spread 1.730 to 1.876 ns on the global
       routes of run ck-2, and 2.014 to 2.260 ns on those of rebuild-4,
       where the tree is balanced on the fitted clock-wire estimate. On the
       extracted routed layouts (``scripts/clock_groups.tcl``) they spread
       1.809 to 1.980 ns on rebuild-6, 1.816 to 1.953 ns on rebuild-9 and
       1.804 to 2.043 ns on rebuild-18, whose clock wires run on Metal4 and
       Metal5 only. Setup and hold are met with that spread. A balance on
       global-route parasitics inside the tree stage is the planned fix, and
       it is not in.
     - open
   * - K4
     - Per-tap delay cells lie below the branch point of paths between taps,
       where the derate is charged on one side: a path between two control
       taps lost about 0.31 ns to it (run ck-1, 126 delay cells).
     - medium
     - The delay that all groups under one spine or gate driver need goes in
       front of that driver (53 cells, 14 of them shared, in run ck-2).
     - ck-2
   * - K5
     - 24 registers sit on 19 upper tree nets beside the builder's buffers,
       0.15 to 0.25 ns before their group, and those nets cannot carry the
       clock rule.
     - medium
     - Each such register moves onto a new ``sg13g2_buf_4`` leaf buffer.
     - ck-2
   * - K6
     - The document claimed at most 450 um of wire per upper driver and a
       trunk along the middle of the die; the corridor spine spans 1,344 um
       of pins because its branch taps lie off its axis, and the trunk runs
       at the ``clk_core`` pin's height.
     - low
     - The document states the repeat along the net's axis and the trunk's
       height. Slew at every clock pin stays within 0.4 ns on the estimate
       (0.166 ns in run ck-2).
     - ck-2, own ``clock_slew``

The reviewer's cases that hold: no clock net over 8 loads after the split;
clock gates' enable setup at least 3.51 ns and hold 0.54 ns at the fast
corner; SRAM input hold +0.050 ns fast and read-capture hold +1.32 ns fast
after repair; shift hold +0.05 ns at the fast corner, including chain 7 on
``clk_apb`` (all on run ck-1, placement parasitics).

Release 1.2 plan
----------------

The plan of release 1.2, power recovery in the clock on release 1.1's
outline, was read before the work began against the requirements and the
design as released in 1.1: ordinary operation, mode changes, and the timing
and power budgets. Each finding gives the failing case and the fix in the
plan. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The tree stage hangs every clock gate on gate drivers off the trunk,
       at most eight loads to a net. The trunk already drives five spine
       drivers and three gate drivers, and the column spine four channel
       taps and four SRAM buffers, so a new gate stops the stage with more
       than eight loads on the trunk. A gate in the middle of a channel
       would also cross the SRAMs.
     - high
     - The loop datapath gate hangs on the band spines in place of taps:
       one copy of the gate for each group of about 250 of its registers,
       at the spine, with a gate buffer beside it, so that no net has more
       than eight loads. The tree stage stops if a gated register sits in
       an SRAM channel, where no tap is free. Each enable's budget is taken
       from the gate's clock arrival at the spine.
     - Tree stage of g-1 (11 gate groups, every spine at most 8 loads,
       trunk 8), enable setup at the slow corner; release run
   * - P2
     - Before routing there is no sign-off activity, and a power report
       without annotation gives the clock pins below a gate the full clock
       rate, so gating shows only its added cells.
     - high
     - Pre-route comparisons annotate every pin from a simulation of the
       locked workload on the stage's netlist over the power window, and
       the own ``power_breakdown`` refuses to report when clock pins keep
       their default activity.
     - ``tests/cases/power_breakdown`` (clock pins stripped, refused);
       global-route comparison of g-2 against rebuild-9
   * - P3
     - ``power_mw`` averages the whole workload run, whose set-up, lead-in
       and estimator settling keep the loop and the estimator idle for much
       of it, while the product runs in continuous duty. A lever that pays
       only in those phases would earn more on the figure than in the
       field.
     - medium
     - A power window over 16 update periods of the steady sweeps, release
       1.1 measured again in it, and the goal at 90% of that figure.
     - power-1: 92.80 mW whole run, 104.97 mW in the window
   * - P4
     - The plan asked for +0.15 ns of setup and +0.05 ns of hold margin,
       while only the power goal entered the configuration and SIGNOFF
       PASS accepts a slack of zero, so a release could spend the margin on
       power unseen.
     - medium
     - Goals on ``setup_slack_ns`` (at least 0.15 ns) and ``hold_slack_ns``
       (at least 0.05 ns) beside the power goal. No cell is sized down for
       power in release 1.2, because the loop gate alone met the power goal
       at global route (g-2).
     - Release run's goals
   * - P5
     - The corrected trunk net set must be compared as database nets,
       because STA names some gated clock nets by hierarchical aliases that
       the flat database does not hold, and the spacing measure had no
       stated allowance for the via pads at a pin, unlike the width check's
       2 um.
     - medium
     - ``clock_trunk`` compares its walk with the nets that carry the clock
       rule by database name and measures the trunk nets' own via metal,
       with no allowance at pins (the least pad spacing is 0.495 um on
       rebuild-9).
     - trunk-4; ``tests/cases/clock_trunk`` (stripped rule, crowded via
       pad, diode spine crowded)
