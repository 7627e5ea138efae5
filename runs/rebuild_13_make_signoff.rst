rebuild-13: make signoff from a clean checkout, the release run of 1.2 that failed
==================================================================================

``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-13`` ran on a fresh
clone of commit 28ed014 with an empty build folder and an empty HOME,
from 04:40:33 to 08:45:23, without a restart. The commit carries the loop
datapath clock gate, the spine gates, the far-sink siblings (18dfefb) and
an empty pending list. It ended with::

    SIGNOFF FAIL akita_cca (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

followed by ``own: 1 failed: clock_trunk``. Release 1.2 is not cut from it.

What passed
-----------

All seven goals passed, the three of this release among them:
``power_mw`` 82.85 mW in the window (goal at most 94.47; release 1.1
104.97), ``setup_slack_ns`` +0.303 ns (at least +0.15) and
``hold_slack_ns`` +0.099 ns (at least +0.05). ``clocks`` passed, with the
register clock slew at the typical corner at 117 ps (limit 150; the
candidate g-6 had 272 ps at two loop registers), so the siblings of 18dfefb
closed that item. DRC (0 markers), LVS, routing, IR drop (0.182%),
electrical, slack, equiv, rtl, gatesim, mutants, bench, coverage and
crossings passed. Of the own checks, ``clock_slew`` (both modes, every
corner), ``scan_shift``, ``four_state``, ``floorplan_figures``,
``topmetal2``, ``handoff_views`` and ``power_breakdown`` (-0.30% against
sign-off) passed.

What failed
-----------

Sign-off's ``antenna``::

    fail nets: 1 nets break an antenna rule: mem_rdata[146] on Metal2 at _198637_/A1 (ratio 270.59, at most 200.00)

The net runs from ``u_sram_param.rdata[18]`` at (950.8, 715.1) um west
along the column's top channel and south along its west edge to a mux
input at (696.7, 424.4) um, and climbs
from the mux on about 290 um of Metal2 before it meets Metal3. The ECO's
second round found it after its reroute and ran its three diode rounds on
it: each put one ``sg13g2_antennanp`` beside the mux, and the router joined
each diode to the Metal2 run through Metal3, so no diode is on the run when
Metal2 is etched. Eight diodes sit on the net, and the ECO ended with
``antenna_violations 1``, which the stage reports but does not stop on.

The own ``clock_trunk``::

    clock_trunk: FAIL, 1 nets in only one of the walk and the rule sets, 56 segments off Metal4 and Metal5 or below double width beyond 2.0 um of a pin, 39 Metal4 and Metal5 shapes closer to another net than the rule's spacing

All three counts come from one net, ``clock_sram2_net``, the net from the
SRAM clock buffer of channel 2 to the ``A_CLK`` pins of ``u_sram_loop``
and ``u_sram_regr`` at x 1,108 um. The ECO's first round put a repeater on
it (``eco_1_repeater_4``, ``sg13g2_buf_8``, 1,211 of 1,887 um along its
routed wire), because its pins were over the ECO's 0.72 ns slew target.
The net then drives a buffer, so the walk counts it above the leaf level,
while it carries no clock rule and is routed on Metal2 to Metal5 at single
width. The net is a leaf net of the tree, and no repair may put a buffer on
a clock net; the repeater step skips only clock-rule nets. The route to
two pins about 400 um from the buffer took 1,887 um: the signal pass
routes it around the clock-rule wires in the channel, which it holds as
fixed shapes. The candidate g-6 and the stopped rebuild-12 got the same
repeater (``eco_1_repeater_2`` on ``clock_sram2_net``, eco_1.log of
rebuild-12); their own checks were never run, so it was not seen there. In
release 1.1 (rebuild-9) no ECO repeater stood on a clock net.

Every shape below the rule's spacing and every segment off Metal4 and Metal5
is on ``clock_sram2_net``; the other 632 measured nets keep 0.42 um. The
excerpt is ``rebuild13_clock_trunk.txt`` in runs/reports.

Stages
------

Times are from the stage databases' file times and the stages' own
``run_time_s``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Grade, synthesis, floorplan and grid
     - 1 min 30 s
     - 
   * - Placement and scan chains
     - 6 min 31 s
     - floorplan and scan checks pass
   * - Clock tree and repair
     - 3 min 6 s
     - 10 far leaf sinks on siblings, 632 clock-rule nets; tree log equal to grt-sib's
   * - Global routing, repair, antennas, fill
     - 15 min 23 s
     - no overflow; setup -0.013 ns, fast hold -0.003 ns (as grt-sib)
   * - Clock pass
     - 8 min 47 s
     - 0 markers, 0 segments off Metal4 and Metal5, 16 diodes, 0 antenna violations
   * - Signal pass and extraction
     - 51 min 25 s
     - 0 markers, 61 antenna nets; setup met, hold -0.043 ns fast on the flow's extraction
   * - ECO round 1
     - 42 min 7 s
     - 8 repeaters (one on ``clock_sram2_net``), 469 cells changed, 804 nets routed again; 0 markers, 1 antenna net, hold -0.036 ns fast
   * - ECO round 2
     - 49 min 40 s
     - 17 cells changed, 41 nets routed again, three diode rounds on ``mem_rdata[146]``; setup met, hold +0.080 ns fast on the flow's extraction, 1 antenna net
   * - Final database and GDS
     - 4 min 29 s
     - 
   * - Hand-off views
     - about 8 min
     - 21 views
   * - ``signoff run --record``
     - about 44 min (drc 2,636 s)
     - SIGNOFF FAIL, antenna
   * - Own checks
     - about 8 min
     - ``own: 1 failed: clock_trunk``

Sign-off figures
----------------

Figures are at the slow corner in the functional mode unless marked. The
power figures are in the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (rebuild-9)
     - g-6 (candidate)
     - rebuild-13
   * - ``power_mw`` in the window
     - 104.97 (power-1)
     - 82.90
     - 82.85
   * - ``power_mw`` over the whole workload
     - 92.80
     - not measured
     - 70.53 (power-2)
   * - ``clock_power_mw`` in the window
     - 37.85 (power-1)
     - 30.65
     - 30.62
   * - Setup, worst over modes and corners
     - +0.334
     - +0.233
     - +0.303
   * - Hold, worst over modes and corners
     - +0.097 fast
     - +0.076 fast
     - +0.099 fast
   * - Register clock slew at typical (limit 150 ps)
     - 101 ps
     - 272 ps at 2 pins
     - 117 ps
   * - Clock skew at the ports
     - 0.109 ns
     - 0.144 ns
     - 0.161 ns
   * - IR drop
     - 0.385%
     - 0.179%
     - 0.182%
   * - Placed cells, logic cells
     - 85,014 and 62,433
     - 85,703 and 62,379
     - 85,728 and 62,379
   * - Utilization of the final layout
     - 60.89%
     - 
     - 61.30%

The whole-workload figure is run power-2: ``signoff run --only power``
with an output folder of its own on the run's layout, in the run's clone
with the ``[power]`` window taken out of the configuration for that run
only (608,431 ns of workload; clock 26.70 mW).

Own power breakdown
-------------------

``power_breakdown`` on the run's layout (runs/reports/rebuild13_power_breakdown.txt)
gave 82.606 mW against sign-off's 82.850 mW (-0.30%). The clock network with
the register clock pins takes 58.48 mW (release 1.1: 75.64 mW), delay cells
94 (55), hold buffers 881 (555), clock gates 28 (17).

Trunk length
------------

The 632 clock-rule nets run 56,535 um on Metal4 and 53,465 um on Metal5 at
double width (release 1.1's 568 nets on the corrected walk: 49,041 and
47,821 um, run trunk-4); ``clock_sram2_net`` adds 9.7 um of Metal2, 763.6
um of Metal3, 250.3 um of Metal4 and 64.8 um of Metal5 at single width.

Layout
------

``layout_r13.png`` in runs/ is the run's GDS drawn by
``scripts/layout_picture.py`` (cells grey, SRAMs blue, supply straps light
yellow, clock-rule wires red). The README's picture stays release 1.1's.
