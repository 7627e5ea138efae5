rebuild-9: make signoff from a clean checkout, the release run of 1.1
=====================================================================

``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-9`` ran on a fresh
clone of commit dffdf34 with an empty build folder and an empty HOME,
starting at 19:12:42, and went through without a restart. The run's logs
were kept outside the clone, so the hand-off manifest records a tree equal
to the commit. It ended with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

followed by ``own: 0 failed``.

What changed against rebuild-6
------------------------------

- The clock-rule nets are routed in a pass of their own on Metal4 and
  Metal5, with a via stack at each pin, and protected with diodes there
  (1be0ed1, trials trunk-1 to trunk-3).
- The signals and the ECO route around them with the clock wires held as
  fixed shapes, and the ECO no longer routes them again.
- ``clock_trunk`` also measures the clock rule's spacing (22644fe).
- The ECO finds report pins whatever form their names take (05ba237,
  dffdf34).

Two earlier clean runs were stopped by hand before their ECO, because
trunk-3 had stopped on the pin names that these last two commits mend:
rebuild-7 (commit e3fe3ef) in detailed routing and rebuild-8 (05ba237) in
global routing. Their figures up to there equal rebuild-9's.

Every stage before detailed routing gave the same figures as rebuild-6
(global routing: 523 s against 644 s, no overflow), and the routing stage
the same as trunk-3 on rebuild-6's global routes.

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
     - 1 min 5 s
     - as rebuild-6
   * - Placement and scan chains
     - 6 min 19 s
     - floorplan and scan checks pass
   * - Clock tree and repair
     - 2 min 1 s
     - 568 clock-rule nets
   * - Global routing, repair, antennas, fill
     - 8 min 48 s
     - no overflow
   * - Clock pass
     - 5 min 33 s
     - 0 router markers, 0 segments off Metal4 and Metal5, 33 diodes on the
       spines, 0 antenna violations left
   * - Signal pass and extraction
     - 31 min 9 s
     - 0 router markers, 48 antenna nets; setup met, hold +0.035 ns fast on
       the flow's extraction
   * - ECO round 1
     - 14 min 43 s
     - 6 repeaters, 300 cells changed, 518 nets routed again, 0 markers, 0
       antenna nets
   * - ECO round 2
     - 13 min 28 s
     - 10 cells changed, 23 nets routed again; setup met, hold +0.080 ns
       fast on the flow's extraction
   * - Final database and GDS
     - 2 min 56 s
     - 84,768 cells, 60.89% utilization
   * - Hand-off views
     - 5 min 27 s
     - 21 views
   * - ``signoff run --record``
     - 33 min 18 s (drc 1,996 s)
     - SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   * - Own checks
     - 7 min 25 s
     - ``own: 0 failed``

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-6
     - rebuild-9
   * - Setup, worst over modes and corners
     - +0.281 ns
     - +0.334 ns (slow corner, functional mode)
   * - Hold, worst
     - +0.096 ns
     - +0.097 ns (fast corner)
   * - Worst slew, slow corner
     - 0.729 ns
     - 0.763 ns (``u_apb.creq_wdata[17]`` D, limit 0.8 ns)
   * - Clock skew at the ports, slow corner
     - 0.136 ns
     - 0.109 ns
   * - Register clock slew, typical corner
     - 104 ps
     - 101 ps
   * - IR drop, VSS and VDD
     - 0.389% and 0.230%
     - 0.385% and 0.231%
   * - Power on the workload, typical corner
     - 92.79 mW
     - 92.80 mW
   * - Placed cells, logic cells
     - 84,983 and 62,433
     - 85,014 and 62,433
   * - Utilization of the final layout
     - 60.88%
     - 60.89%
   * - DRC markers, open nets
     - 0 and 0
     - 0 and 0

Trunk report
------------

The own check ``clock_trunk`` on the final layout (runs/reports/rebuild9_clock_trunk.txt)::

    clock_trunk: 564 nets above the leaf level, 1379 leaf nets
    clock_trunk: rule clock_trunk keeps 0.420 um on Metal4
    clock_trunk: rule clock_trunk keeps 0.420 um on Metal5
    clock_trunk: read 131914 wire, 50881 special, 1728 pin, 1608 obstruction shapes on Metal4 and Metal5
    clock_trunk: totals over the nets above the leaf level
    total                                    Metal4       0.400    46156.69
    total                                    Metal5       0.400    47681.54
    layer     segments     below   least um  where
    Metal4        3592         0      0.435  clksplit_clknet_0_clock_apb_root_0_net at (31.88, 1020.60)
    Metal5        2317         0      0.426  clknet_0_clock_tap_north0 at (1283.92, 919.18)
    clock_trunk: PASS, every net above the leaf level on Metal4 and Metal5 at double width and clear of other nets by its clock rule's spacing

Clock groups
------------

``scripts/clock_groups.tcl`` on the final layout and its slow extraction
read the 45 tap and gate groups' means from 1.816 to 1.953 ns (rebuild-6:
1.809 to 1.980 ns), and the core registers' insertion from 0.727 to 2.028
ns (rebuild-6: 0.724 to 2.094 ns). The tree is unchanged, so the narrower
spread comes from the clock wires alone.

Nothing of ``make signoff`` was left out. ``signoff run --release`` then
ran once on the same layout, in the run's clone, from 21:28 to 21:47::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

with all six planted faults caught and the record equal to runs/signoff.csv.
