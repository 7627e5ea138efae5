rebuild-6: make signoff from a clean checkout, the release run
==============================================================

``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-6`` ran on a fresh
clone of commit 966d0ad with an empty build folder and an empty HOME,
starting at 08:17:17, and went through without a restart. The run's logs
were kept outside the clone, so the hand-off manifest records a tree equal
to the commit. It ended with SIGNOFF PASS.

What changed against rebuild-4
------------------------------

- The ECO puts a repeater at the middle of the routed path of each long net
  that resizing leaves over the slew limit (1b38f17, see doc/flow.rst, Final
  layout, and the trial eco-6).
- The pending row of electrical is removed (966d0ad).

Every stage before the ECO has the same inputs as in rebuild-4 and gave the
same figures (global routing: setup +0.023 ns, hold +0.183 / +0.050 ns after
timing repair; detailed routing: setup met, hold +0.027 ns fast on the
flow's extraction, 0 router markers, 55 antenna nets).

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
     - 1 min 28 s
     - 132,836 cells, 62,433 without ABC buffers, 9,470 flops
   * - Placement and scan chains
     - 7 min 25 s
     - floorplan and scan checks pass
   * - Clock tree and repair
     - 2 min 12 s
     - 568 clock-rule nets
   * - Global routing, repair, antennas, fill
     - 10 min 46 s
     - no overflow, setup +0.023 ns, hold +0.183 / +0.050 ns
   * - Detailed routing and extraction
     - 37 min 31 s
     - 0 router markers, 55 antenna nets; setup met, hold +0.027 ns fast
   * - ECO round 1
     - 22 min 20 s
     - 28 drivers resized over three passes, 3 repeaters (``net38135``,
       ``mem_rdata[164]``, ``mem_rdata[156]``), 284 cells changed in the
       repair and one antenna pass; setup +0.108 ns, hold +0.069 ns fast
   * - ECO round 2
     - 19 min 39 s
     - 3 drivers resized, no repeater, 29 cells changed; setup +0.176 ns,
       hold +0.080 ns fast
   * - Final database and GDS
     - 3 min 44 s
     - 84,773 cells, 60.9% of the core
   * - Hand-off views
     - 6 min 25 s
     - 21 views
   * - ``signoff run --record``
     - 37 min 44 s
     - SIGNOFF PASS; drc took 2,262 s
   * - Own checks
     - 8 min 5 s
     - see below

ECO figures are on the flow's extraction at the slow corner (setup) and the
fast corner (hold). Each ECO pass routes the 568 clock-rule nets again whole.

Sign-off
--------

::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-4
     - rebuild-6
   * - Setup, worst (slow corner, functional mode)
     - +0.248 ns
     - +0.281 ns
   * - Hold, worst (fast corner)
     - +0.096 ns
     - +0.096 ns
   * - Slew over 0.8 ns (slow, typical, fast limits)
     - 7, 3, 3
     - 0, 0, 0 (worst 0.729 ns slow at ``place22425/A``)
   * - Pins over capacitance
     - 0
     - 0
   * - DRC markers
     - 0
     - 0
   * - Routing, LVS, parasitics
     - pass
     - pass, 0 of 85,609 signal nets open
   * - Power on the workload, IR drop
     - 92.8 mW, 0.39%
     - 92.79 mW, 0.389% (VSS) and 0.230% (VDD)
   * - Clock skew at the ports, register clock slew at typical
     - 0.138 ns, 104 ps
     - 0.136 ns, 104 ps
   * - Cells placed
     - 84,983
     - 84,983

The worst setup path (runs/reports/rebuild6_worst_setup.txt) runs from
``u_seq.window_mem[0][7]`` to ``u_regs.cresp_rdata[0]``, the register
read-back path, as on rebuild-4, now with 0.281 ns to spare. The record
check wrote 15 figures to runs/signoff.csv.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on rebuild-6
   * - ``clock_trunk``
     - FAIL: 324 segments off Metal4 and Metal5 beyond 2 um of a pin (739
       um of Metal2 and 1,687 um of Metal3 in all, against 47,754 and
       46,745 um on Metal4 and Metal5), on 567 nets above the leaf level
       (runs/reports/rebuild6_clock_trunk.txt)
   * - ``clock_slew``
     - PASS at every corner in both modes
   * - ``scan_shift``
     - PASS, 8 chains of 1,339 to 1,340 flops and 96 flops
   * - ``four_state``
     - PASS
   * - ``floorplan_figures``
     - PASS, utilization 51.92% at floorplan, 60.88% on the final layout
   * - ``topmetal2``
     - PASS, no TopMetal2
   * - ``handoff_views``
     - PASS, 762 of 762 signal pins agree, model port slacks within 23 ps
       of flat timing

The own checks ran beside the release bars below, which took them from
about 6 to 8 minutes.

Repeatability
-------------

rebuild-5 ran the same flow from an empty build folder: a clone of 1b38f17
(the repeater step) started at 07:22, brought to 966d0ad during its
detailed routing by a change of documents and the pending list only, with
its logs inside the clone. Its sign-off figures equal rebuild-6's in every
recorded digit, and its verdict was the same SIGNOFF PASS. Its views had the
same bytes as rebuild-6's except the GDS and the three SPEF files, which
differed only in their dates: the GDS in its library and cell records
(checked record by record), the SPEF in the ``*DATE`` line. The hand-off
stage now takes those dates out (``flow/lib/handoff_repeatable.py``).
After the release bars, the clone was brought to fc88b38, which adds only
that step, and ``make handoff RUN_NAME=rebuild-6`` ran again (11:07:55 to
11:14:04, the final database unchanged), followed by the own
``handoff_views`` check, which passed with the same figures.
runs/handoff_manifest.txt is that run's manifest. rebuild-5's clone, brought
to the same commit, gave the same bytes for every view except
``akita_cca_figures.txt``, whose second line names the run.

Release bars
------------

``signoff run --release`` ran once on this layout at commit 966d0ad, with
the record that ``--record`` had written, from 10:47:12 to 11:07:34::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

Six of six planted faults were caught (faults, 229 s), and the record check
found the run's figures equal to runs/signoff.csv (17 of 17 items).
