rebuild-16: the layout of the deadtime-write fix through make signoff
=====================================================================

rebuild-16 builds the RTL of 03a5ed5, in which a ``PWM_DEADTIME`` write
clears every group's jump count of the deadtime hold, on the outline,
floorplan, layers and grade of release 1.1. It ran in a fresh clone of
/work/main with an empty build folder and an empty HOME, in two ``make``
calls.

1. ``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-16`` at 03a5ed5,
   00:18:48 to 01:44. Synthesis gave 65,353 cells without buffers and 9,763
   flops (12 cells more than 8d863fa), the floorplan 0.5294 utilization
   after scan insertion, placement -0.938 ns at the slow corner with ideal
   clocks. After global routing one path was at -1.100 ns: the stage's
   antenna repair left ``place20884`` (``sg13g2_buf_1``) driving 0.318 pF
   on the way to ``u_sram_loop.wdata_q[52]`` (-0.052 ns before it). The
   clock pass routed 641 clock-rule nets and its three diode rounds went
   from 5 to 2, 2 and 1 violations::

       route_clock: antenna_violations         1

   The pin left over was
   ``clkspan_clknet_5_26__leaf_clock_gate_buffer_corridor_0/A``, a far-sink
   sibling (``sg13g2_buf_4``, gate area 0.3146 um2), at a Metal4 ratio of
   260.97 against 200 (reports/clock_antenna.rpt of the stage). Its pin sits
   under a 204 um Metal4 column of
   ``clknet_4_13_0_clock_gate_buffer_corridor_0``, and the router had joined
   each of the net's three diodes to that column through a Metal5 jog, so
   no diode was on the column when Metal4 is etched. The signal pass ended
   with 0 router markers and 76 antenna violations in 2,442 s, and the ECO
   stopped in its first antenna repair::

       Error: eco.tcl, 244 eco: ANTENNA_171 changed on the clock-rule net clknet_4_13_0_clock_gate_buffer_corridor_0

   The ECO holds the clock-rule wires, so it cannot route a diode of such a
   net. Fix 8e5da7f: the far-sink siblings are ``sg13g2_buf_8`` (gate area
   0.7254 um2, which puts that column at about 113), and the clock pass now
   stops on any antenna violation left on a clock-rule net.
2. The same call at 8e5da7f, from 01:46. The stamps of synthesis,
   floorplan, grid and placement were unchanged, so the run went on from
   the tree stage.

What the second call did
------------------------

The tree stage added the far-sink siblings as ``sg13g2_buf_8``. Global
routing ended at +0.013 ns at the slow corner after its antenna repair
(+0.072 ns before it), with 0 overflow. The clock pass routed 641
clock-rule nets, and its diode rounds went from 5 to 1, 1 and 0
violations::

    route_clock: diodes                     8
    route_clock: antenna_violations         0

The signal pass took 2,926 s. ECO round 1 changed 1,059 cells and rerouted
1,925 nets, with 0 router markers and 0 antenna violations; on its
extraction the slow corner read -0.201 ns on
``u_loop.odd_select[0]`` to ``u_sram_ref1.wdata_q[32]``, whose net from
``place21045`` spans the SRAM column to 16 loads (0.406 pF, 1.271 ns at
the next gate). Round 2 upsized that driver and put the repeater
``eco_2_repeater_1`` (``sg13g2_buf_8``) on the net, 788 of 1,576 um along
it, changed 21 cells and left the flow's slow corner at -0.015 ns (one
endpoint). Both rounds printed ``eco: net28325 has no load over the limit
on its wire, no repeater``, although their electrical reports list that
net's only load, ``u_hall.stage2_data[10]$_DFF_PN0_/D``, at 0.85 and
0.81 ns against the ECO's 0.72: the database names that flop with escaped
brackets and the slew report without them, so the repeater step never
matched the pin (fixed in 84d8853, not yet run on a layout). The final
stage had 88,871 cells, 62.54% utilization.

Verdict
-------

``signoff run --record`` on the final layout ended with::

    SIGNOFF FAIL akita_cca (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

``electrical`` failed two items, the slew at the slow corner in both
modes::

    slew/func/slow_1p08V_125C   1 pins over; worst u_hall.stage2_data[10]$_DFF_PN0_/D 0.8112 ns (at most 0.8)
    slew/shift/slow_1p08V_125C  1 pins over; worst u_hall.stage2_data[10]$_DFF_PN0_/D 0.8112 ns (at most 0.8)

The net runs from ``place28325`` (``sg13g2_buf_16``, 0.438 pF at the slow
corner) to that one flop; the driver's slew is 0.079 ns and the wire makes
the rest. It is the net that the ECO's repeater step skipped (above).
``goals`` failed ``setup_slack_ns``: +0.106 ns against at least +0.15,
while the ``slack`` check itself passed (39 of 39). Hold +0.093 ns (goal
+0.05), power 85.98 mW in the window (goal 94.47), register clock slew
146 ps at typical (150), port skew 0.244 ns (0.5), IR drop 0.30%, DRC 0
markers (2,982 s), antennas 0 nets, LVS and routing pass. The bench passed
16 of 16 items (12 runs), gatesim 24 of 24, coverage 99.6% of lines and
98.5% of branches, mutants 29 of 30 and 20 of 20 in control with the known
survivor ``u_regs.carrier_write is never reset``. Sign-off counted 65,351
logic cells and 89,152 placed cells at 62.54%. runs/signoff.csv holds the
run's figures; signoff/pending lists the three misses.

The own checks: ``clock_trunk``
passed on 641 of 641 clock-rule nets (runs/reports/rebuild16_clock_trunk.txt)
and ``clock_slew`` in both modes at every corner; ``scan_shift``,
``four_state``, ``floorplan_figures``, ``topmetal2``, ``handoff_views``
(worst difference 18 ps) and ``power_breakdown`` (-0.28%,
runs/reports/rebuild16_power_breakdown.txt) passed, ending ``own: 0
failed``.

Compared with rebuild-15 (RTL of 8d863fa, far-sink siblings
``sg13g2_buf_4``), setup fell from +0.230 to +0.106 ns and the register
clock slew rose from 85 to 146 ps; power rose from 85.00 to 85.98 mW.
Those differences were not analysed further in this run.
