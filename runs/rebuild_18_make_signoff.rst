rebuild-18: the sign-off run of release 1.2
=============================================

rebuild-18 builds the RTL of 03a5ed5 with the flow of c080f09 and the
testbench, empty pending list and documents of 1b7a0a5. It ran as one
uninterrupted ``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-18`` in
a fresh clone of 1b7a0a5, with an empty build folder and an empty HOME, from
15:33 to 19:14.

Against rebuild-17, which built the same RTL and flow, only the testbench
and signoff/pending changed, and neither is an input of a layout stage. The
layout came out the same: up to the sign-off verdict the make log agrees
with rebuild-17's line for line but for run times and names, and the
hand-off views have the same
SHA-256 sums but for ``akita_cca_figures.txt``, which names its run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures
   * - Synthesis to placement
     - 15:42
     - 65,353 cells without buffers after synthesis, -0.938 ns at placement with ideal clocks
   * - Tree
     - 15:45
     - 192 s
   * - Global route
     - 16:06
     - 1,246 s
   * - Clock pass and signal pass
     - 17:00
     - 0 router markers, 2,735 s; -0.049 ns setup and +0.039 ns fast hold on the extraction
   * - ECO round 1
     - 17:31
     - 1,063 cells, 1,928 nets, -0.222 ns on its extraction, 1,840 s
   * - ECO round 2
     - 17:57
     - 22 cells, 54 nets, +0.005 ns, 1,553 s
   * - ECO round 3
     - 18:12
     - 12 cells, 22 nets, 0 router markers, 0 antenna violations, 934 s
   * - Final database, GDS and hand-off views
     - 18:22
     - 88,874 cells, 62.55%
   * - ``signoff run --record``
     - 19:03
     - drc 2,451 s, rtl 1,306 s, mutants 1,256 s, gatesim 1,135 s
   * - Own checks
     - 19:14
     - 13 checks

The ECO put the same repeaters as in rebuild-17 (``eco_1_repeater_1`` to
``_3`` on ``net28325``, ``net28329`` and ``net28331``, ``eco_2_repeater_1``
on ``net21045``).

Verdict
-------

``signoff run --record`` ended with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks ended ``own: 0 failed``
(runs/reports/rebuild18_own.txt), with 641 of 641 clock-rule nets on Metal4
and Metal5 (runs/reports/rebuild18_clock_trunk.txt) and the power breakdown
within -0.28% of sign-off (runs/reports/rebuild18_power_breakdown.txt). The
list of items is in runs/reports/rebuild18_signoff_verdict.txt.

Every figure equals rebuild-17's: setup +0.294 ns (goal +0.15), hold
+0.094 ns (goal +0.05), power 85.98 mW in the window (goal 94.47), register
clock slew 145 ps at typical (150), port skew 0.245 ns, IR drop 0.30%, DRC 0
markers, bench 16 of 16, gatesim 24 of 24, coverage 99.6% and 98.5%, mutants
29 of 30 and 20 of 20 with ``u_regs.carrier_write`` surviving, 65,351 logic
cells and 89,157 placed cells at 62.55%. runs/signoff.csv is unchanged by the
run's ``--record``. The testbench's three checks added after rebuild-17 ran
in bench, gatesim and mutants and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-17
     - rebuild-18
   * - Verdict
     - SIGNOFF FAIL on three closed pending rows
     - SIGNOFF PASS
   * - Setup, hold
     - +0.294 ns, +0.094 ns
     - +0.294 ns, +0.094 ns
   * - Worst data slew, slow corner
     - 0.761 ns
     - 0.761 ns
   * - ECO rounds
     - 2,915, 2,482 and 1,096 s
     - 1,840, 1,553 and 934 s
   * - Whole run
     - 4 h 35 min
     - 3 h 41 min

The ECO rounds and drc took less time than in rebuild-17 with the same
results. The cause was not looked into.

Release bars
------------

``signoff run --release`` ran once on the same layout, in the run's clone at
1b7a0a5, with an output folder of its own and six cores beside the sign-off
run, from 18:30 to 18:57::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All seven planted faults were caught (``topmetal2_straps``,
``four_state_dropped_reset``, ``clock_slew_weak_repeater``,
``clock_trunk_stripped_rule``, ``floorplan_figures_turned_die``,
``handoff_views_moved_pin``, ``scan_shift_tied_enable``), and the record
check found the run's figures equal to runs/signoff.csv (17 of 17 items).
Release 1.2 is cut from this run.
