g-6 sign-off: the release candidate fails on two register clock pins
======================================================================

The final stage and GDS were made by hand on trial g-6's ECO database, and
``signoff run signoff/akita_cca.toml -D stage=build/gv5/6_final -j 6`` ran
on it with an output folder of its own, while the release run rebuild-12
was routing. g-6 took the committed flow of 505c6b5, and its global
route and detailed route gave figures equal to rebuild-12's (the route
reports agree in every line), so this run shows what the release run would
give.

Verdict
-------

The run ended with::

    SIGNOFF FAIL akita_cca (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults

All seven goals passed, the three new ones among them (``power_mw`` 82.90,
``setup_slack_ns`` +0.233, ``hold_slack_ns`` +0.076). ``record`` failed
only on ``power_mw`` (82.9 against 92.799 in runs/signoff.csv), because the
record holds release 1.1's whole-run figure and the figure is now taken in
the window. A run with ``--record`` renews it. DRC, LVS, antennas, IR drop
(0.179%), slack, electrical, equiv, rtl, gatesim, mutants and crossings
passed.

The one failing check is ``clocks``::

    fail slew/func/typ_1p20V_25C: 272.19 ps (at most 150), u_loop.staging[1][1]$_DFFE_PP_/CLK; 2 of 9470 pins over
    fail slew/shift/typ_1p20V_25C: 272.19 ps (at most 150), u_loop.staging[1][1]$_DFFE_PP_/CLK; 2 of 9470 pins over

Both pins are loop registers on the leaf net
``clknet_5_23__leaf_clock_gate_buffer_corridor_0``. The corridor's loop-gate
group has only 135 registers spread over the corridor's whole height, and
the tree builder left two of them (at y 1,179 and 1,281 um) on a leaf
buffer at y 692 um with two registers beside it, so one ``sg13g2_buf_8``
drove about 600 um of wire to them. Each dense group of release 1.1 kept its
leaf nets within the builder's cluster size.

Fix
---

After the tree builder and the fanout split, ``split_clock_span`` now gives
the register sinks of a leaf net that lie more than 200 um from its driver
a ``sg13g2_buf_4`` of their own at their centre, fed from the net. On the
placed design of g-1 it split 10 leaf nets (1 to 3 far sinks each), the
corridor net above among them. The tree stage then gave setup -0.004 ns,
fast hold +0.049 ns, 89 delay cells and 627 clock-rule nets, and the worst
clock pin slew on the placement estimate stayed at 0.193 ns. The global-route stage on that tree (the flow of 505c6b5 and the
fix) gave setup -0.017 ns and fast hold +0.048 ns after antenna repair,
against -0.160 ns and -0.017 ns on g-5. The
fix has not been routed in detail, so these two pins stay in signoff/pending.

Figures
-------

Figures are sign-off's, at the slow corner in the functional mode unless
marked. The power figures are in the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (rebuild-9)
     - g-6
   * - ``power_mw`` in the window (goal at most 94.47)
     - 104.97 (power-1)
     - 82.90
   * - Setup, worst over modes and corners (goal at least +0.15)
     - +0.334
     - +0.233
   * - Hold, worst over modes and corners (goal at least +0.05)
     - +0.097 fast
     - +0.076 fast
   * - Register clock slew at the typical corner (limit 150 ps)
     - 101 ps
     - 272 ps at 2 pins
   * - Registers behind a clock gate
     - 3,008 of 9,470 (31.8%)
     - 5,225 of 9,470 (55.2%)
   * - Clock gates (cells)
     - 17
     - 28 (17 and 11 copies of the loop gate)
   * - Delay cells, hold buffers (own ``power_breakdown``)
     - 55, 555
     - 94, 893

The setup and hold figures are the worst slack rows of sign-off's timing
tables for each mode and corner (``timing/MODE/CORNER/sta.tsv`` of the run).
The power breakdown of the layout is in ``g6_power_breakdown.txt`` in
runs/reports: the clock network with the register clock pins fell from
75.6 to 58.5 mW, and ``u_loop`` from 28.1 to 8.8 mW.

``layout_g6.png`` in runs/ is the candidate's GDS drawn by
``scripts/layout_picture.py`` (cells grey, SRAMs blue, supply straps light
yellow, clock-rule wires red). The README's picture stays release 1.1's.
