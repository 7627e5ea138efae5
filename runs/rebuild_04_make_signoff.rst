rebuild-4: make signoff from a clean checkout, the release run
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
b9ef15d with an empty build folder and an empty HOME, starting at 03:07:58.
Its global routing stopped in the timing repair with GRT-0183 (heap
underflow) on ``clock_tap_channel3_delaytree0_3``, a delay net whose clock
rule the router had dropped to relieve congestion, as rebuild-3 had in its
ECO. The fix (47baaff) keeps the rule away from every incremental global
route and takes the padding beside clock cells out; it was pulled into the
clone at 03:39:05 and ``make signoff`` went on from placement, the first
stage whose inputs had changed. Before the ECO began, the clone was brought
to 16877d5, which changes only the ECO script (RSZ-0074 in a trial of the
ECO on rebuild-3's routed layout). Every stage from placement on is the flow
of 16877d5. The manifest step was run again by hand with ``--run
rebuild-4``, since ``make`` had named the run after the build folder.

What changed against rebuild-2
------------------------------

- Wire estimates fitted to the extraction (see rebuild-3).
- SRAM keep-out of 2.42 um along the long edges, for NW.b1.
- Design repair on the global routes with the test controls free, so that
  the scan-enable tree is repaired.
- The global router sees the clock-rule nets without their rule in every
  incremental session (GRT-0183 in rebuild-3 and in this run).
- The ECO resizes the drivers of slow nets instead of inserting buffers,
  repairs setup with 0.25 ns to spare, and routes the resized nets globally
  before timing repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Grade, synthesis, floorplan and grid
     - 1 min 6 s
     - 132,836 cells, 62,435 without ABC buffers, 9,470 flops
   * - Placement and scan chains (after the restart)
     - 6 min 25 s
     - floorplan and scan checks pass
   * - Clock tree and repair
     - 2 min 13 s
     - 568 clock-rule nets, setup met after repair
   * - Global routing, repair, antennas, fill
     - 8 min 55 s
     - no overflow, setup +0.025 ns, hold +0.183 / +0.050 ns
   * - Detailed routing and extraction
     - 37 min 31 s
     - 0 router markers, 55 antenna nets, setup +0.133 ns and hold
       +0.027 ns fast on the flow's extraction
   * - ECO round 1
     - 28 min
     - 27 drivers resized for slew, 282 cells changed, 0 markers, 0
       antenna nets; setup +0.114 ns, hold +0.069 ns fast
   * - ECO round 2
     - 34 min
     - 34 cells changed; setup +0.132 ns, hold +0.076 ns fast
   * - Final database and GDS
     - 2 min
     - 84,769 cells, 60.9% of the core
   * - Hand-off views
     - 6 min
     - 21 views, manifest in runs/handoff_manifest.txt
   * - ``signoff run --record``
     - 40 min
     - see below; drc took 2,237 s
   * - Own checks
     - 6 min
     - see below

Sign-off
--------

::

    SIGNOFF FAIL akita_cca (not signed off): 25 passed; failed: drc, slack; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

drc and slack failed only on the pending rows of rebuild-2, under which
nothing failed any more (``fail pending/*: nothing fails under the pending
row akita_cca:drc: remove the row``, and the same for slack). Both rows are
removed. The record check wrote 15 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-2
     - rebuild-4
   * - Setup, worst (slow corner, functional mode)
     - -1.228 ns, 241 endpoints
     - +0.248 ns
   * - Hold, worst (fast corner)
     - +0.066 ns
     - +0.096 ns
   * - Slew over 0.8 ns (slow, typical, fast)
     - 244, 90, not listed
     - 7, 3, 3
   * - Pins over capacitance
     - 2
     - 0
   * - DRC markers
     - 1 NW.b1
     - 0
   * - Routing, LVS, parasitics
     - pass (failed on stale rows)
     - pass
   * - Power on the workload, IR drop
     - 93.4 mW, 0.44%
     - 92.8 mW, 0.39%
   * - Clock skew at the ports, register clock slew at typical
     - 0.346 ns, 74 ps
     - 0.138 ns, 104 ps
   * - Cells placed
     - 84,617
     - 84,983

The worst setup path (runs/reports/rebuild4_worst_setup.txt) runs from
``u_seq.window_mem[0][7]`` to ``u_regs.cresp_rdata[0]``, the register
read-back path, with 0.248 ns to spare.

The 7 slew pins lie on two nets. ``net38135`` is driven by the repair buffer
``wire38144``, already ``sg13g2_buf_16``, and runs about 1,250 um around the
SRAM column to ``_211975_/A1`` (1.239 ns) and ``_195716_/A`` (1.166 ns).
``mem_rdata[164]`` is driven by the read-data flop ``u_sram_param.rdata[36]``
at its largest size (``sg13g2_sdfrbpq_2``) and reaches ``place25604/A`` at
0.883 ns. The flow's own extraction read the same pins and values, and the
ECO's resizing passes left them because no larger cell exists. Both need a
repeater, which the ECO does not insert.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on rebuild-4
   * - ``clock_trunk``
     - FAIL: 344 segments off Metal4 and Metal5 beyond 2 um of a pin (739
       um of Metal2 and 1,763 um of Metal3 in all, against 47,743 and
       46,696 um on Metal4 and Metal5), on 567 nets above the leaf level
       (runs/reports/rebuild4_clock_trunk.txt)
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
     - PASS, 762 of 762 signal pins agree, model port slacks within 14 ps
       of flat timing

Release bars
------------

``signoff run --release`` ran once on this layout at commit 71a0300, with
the pending rows of drc and slack removed, from 06:23 to 06:48::

    SIGNOFF FAIL akita_cca (not signed off): 29 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels

Six of six planted faults were caught, and the record check passed against
the row that ``--record`` had written. electrical failed on the same 7 slew
pins, since a release admits no pending row.
