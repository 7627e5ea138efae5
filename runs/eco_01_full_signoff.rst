eco-1 and full-1: the first whole sign-off run
==============================================

The ECO stage ran on the first detailed route of route-2, as it came from
the router (``6_2_route_unrepaired.odb``, commit 5440926 scripts, with the
151 nets named like instances renamed first). Its parasitics were extracted
with the kit's pattern rules:

::

    eco: on the routed layout, slow setup -0.580 hold 0.093, fast setup 2.654 hold -0.050
    [INFO RSZ-0032] Inserted 273 hold buffers.
    [INFO ANT-0002] Found 60 net violations.
    [INFO GRT-0015] Inserted 95 diodes.
    eco: 368 cells new or changed, 606 nets to route again
    eco: 11 cells new or changed, 6 nets to route again
    eco: 1 cells new or changed, 1 nets to route again
    eco: antenna_violations     0
    eco: router_violations      0
    eco: run_time_s             1328

The final stage (final-1) streamed the GDS, and ``signoff run`` ran whole
on it, both modes and the slow, typical and fast corners (full-1, 6 jobs,
43 minutes, drc the longest at 2,570 s):

::

    SIGNOFF FAIL akita_cca (not signed off): 12 passed; failed: gatesim, equiv, structure, crossings, antenna, power, ir, clocks, sdc, constrained, exceptions; open: routing, drc, lvs, parasitics, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
    figures: ... die_area_um2=2.9807e+06 core_area_um2=2.8751e+06 cell_area_um2=1.3383e+06 wire_length_um=5.1659e+06 power_mw=92.479 period_ns=7.5 setup_slack_ns=-0.38672 hold_slack_ns=-0.087486

Every check listed as failed failed only because its pending row had
nothing left under it; those rows are now removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on full-1
   * - lock, design, bench, coverage, mutants, size, equiv, rtl, gatesim
     - pass (mutants 30/30 and 20/20, gatesim 20 of 20 runs on the
       synthesized and final netlists)
   * - structure, crossings, constrained, clocks, exceptions, sdc, corners
     - pass
   * - placement, macros, grid, antenna, power, ir
     - pass
   * - routing
     - 91 clock nets open, 83 Metal4 and 93 Metal5 min-area markers, 1
       Metal4 spacing marker, all on nets with the double-width rule
   * - lvs
     - the same 91 nets open; shorts, ports and devices pass
   * - parasitics
     - the same 91 nets with partial parasitics
   * - slack
     - setup -0.387 ns slow (98 endpoints), hold -0.087 ns fast (87), -0.036
       ns typical (13), scan_out[0] output hold -0.004 ns
   * - electrical
     - 726 slew pins at the slow corner (worst 1.719 ns), 3 leaf roots with
       fanout 32, 496 ports without a buffer
   * - drc
     - 83 M4.d, 93 M5.d and 1 M4.b marker on the open clock nets, 1 M1.e by
       ``u_sram_param``; the markers file also holds 3,864 M2.b and 774
       NW.b1 places where SRAM backs abut, which the check does not count
   * - goals
     - pass (sweep latency 142 cycles, estimator 24 cycles a coil)
   * - record
     - open, no runs/signoff.csv yet

Sign-off's routing check on the route-2 database as the router left it, before
any repair, passes: no open net and no min-area marker. Both incremental
reroutes that followed (antenna repair in route-2, and this ECO) broke the
same 91 clock nets, so rerouting a net that carries the double-width rule
in an incremental session loses part of its wire. In the DEF of
``clknet_0_clock_tap_control0_2``, the Metal5 run from x = 193.44 to
244.80 um is present after the first route and is a point of no length
after the reroute. The next pass keeps these nets out of the ECO's reroute.

The slack figures are read with 91 clock nets partly unextracted and are
not final. Setup misses where the PWM group 7 paths run from the
``limit_code`` registers to the gate registers, and hold misses at scan data
pins at the fast corner, which the ECO had repaired on the parasitics before
its reroute (+0.050 ns) and which the final extraction reads at -0.092 ns.

The flow's own figures on final-1 (pattern rules): setup -0.541 ns slow,
hold -0.010 ns slow and -0.092 ns fast.

The project's own checks on final-1 (``scripts/own/run_all.sh``):
scan_shift, four_state, floorplan_figures (utilization 0.5192 of the
scan-inserted netlist, outline 1.4001) and topmetal2 pass; clock_trunk
(1,003 segments on Metal2 and Metal3) and clock_slew (trunk loads at
0.542 ns slow) fail.
