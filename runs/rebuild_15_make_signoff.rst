rebuild-15: the layout of the deadtime hold through make signoff
=================================================================

rebuild-15 builds the RTL of 8d863fa, with the PWM's deadtime hold, on the
outline, floorplan, layers and grade of release 1.1. It ran in a fresh clone
of /work/main with an empty build folder and an empty HOME, in three
``make`` calls:

1. ``make handoff`` at 8d863fa, 17:57:05. Synthesis to placement passed
   (floorplan utilization 0.5293), and the clock pass stopped::

       clock route: 648 clock-rule nets, 8318 guides lifted, 0 markers, 0 segments off Metal4 and Metal5 beyond 2 um of a pin, 1 nets without wire
       Error: route.tcl, 32 clock route: 1 clock-rule nets have no wire

   ``split_clock_span`` had moved all six sinks of
   ``clknet_5_4__leaf_clock_gate_buffer_pwm_1`` onto a sibling buffer, so
   the leaf buffer drove nothing and its net took the clock rule. Fix
   cab8aba: the leaf buffer is moved to the far sinks' centre instead, and
   ``check_clock_levels`` stops the tree stage on a driven clock net without
   a load (it names this net on the stopped run's tree database).
2. ``make handoff`` at cab8aba, 18:59:00 to 20:51:07. The stamps of
   synthesis, floorplan, grid and placement were unchanged, so the run went
   on from the tree stage (``clock: 17 buffers added and 2 leaf buffers
   moved for far leaf sinks``).
3. ``make signoff SIGNOFF_ARGS=--record`` at a2124fa, 20:55 to 21:50.
   a2124fa differs from cab8aba in the testbench, the model, the bench list
   of design.json, documents, test cases and the CI floorplan check, none of
   them an input of a layout stage. Synthesis ran again on the changed
   design.json and wrote the same netlist (same SHA-256), so no later stage
   ran.

It is therefore not a release run: a release asks for one uninterrupted
``make signoff`` of one commit. The verdict was::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

followed by ``own: 0 failed``. ``lock`` is not applicable because the
clone's parent folder holds no lock; ``signoff run --only lock`` on the
repository passes (3 of 3).

What passed
-----------

Every check ran and passed, the seven goals among them: ``power_mw``
85.00 mW in the window (goal at most 94.47), ``setup_slack_ns`` +0.230 ns
(at least +0.15) and ``hold_slack_ns`` +0.095 ns (at least +0.05). The
bench passed its 11 runs and gatesim all 22 on the synthesized and final
netlists from three random starts and all ones; coverage 99.6% of lines and
98.5% of branches; mutants 29 of 30 and 20 of 20 in control, with one
survivor::

    note: survivor 3 (all): rtl/cca_regs.sv:242: u_regs.carrier_write is never reset

The flop samples ``register_write``, which is low in reset, at every clock
edge of the reset, so the survivor cannot change an output (verification
document, mutants). ``clocks``: register clock slew 85 ps at typical (limit
150), port skew 0.092 ns (0.5). ``electrical``: worst slew 0.752 ns at the
slow corner (0.8). ``ir``: 0.331% on VSS (2%). ``drc``: 0 markers
(2,423 s). ``antenna``: 0 nets. ``routing``: 0 of 89,240 signal nets open.

The own checks all passed. ``clock_trunk`` walked 644 nets above the leaf
level, every one carrying the rule, with 0 segments off Metal4 and Metal5
and the least spacing to another net 0.426 um on Metal5 and 0.435 um on
Metal4 (runs/reports/rebuild15_clock_trunk.txt). The four SRAM clock nets
were routed in 456 to 471 um by the signal pass, and the ECO put no
repeater on a clock net (its eight repeaters are on signal nets), so the
failure of rebuild-13 on ``clock_sram2_net`` did not recur. ``clock_slew``
passed in both modes at every corner, ``power_breakdown`` agreed with
sign-off within -0.28% (runs/reports/rebuild15_power_breakdown.txt), and
``handoff_views`` within 16 ps. ``scan_shift``, ``four_state``,
``floorplan_figures`` (0.5293 after scan insertion) and ``topmetal2``
passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-9 (release 1.1)
     - rebuild-13 (release 1.2 run)
     - rebuild-15
   * - Power in the window, typical corner
     - 104.97 mW
     - 82.85 mW
     - 85.00 mW
   * - Clock network with register clock pins (own breakdown)
     - 
     - 58.48 mW
     - 61.25 mW
   * - Setup, worst over modes and corners
     - +0.334 ns
     - +0.303 ns
     - +0.230 ns
   * - Hold, worst over modes and corners
     - +0.097 ns
     - +0.099 ns
     - +0.095 ns
   * - Register clock slew at typical, port skew
     - 101 ps, 0.109 ns
     - 117 ps, 0.161 ns
     - 85 ps, 0.092 ns
   * - Logic cells (sign-off ``size``), placed cells
     - 62,433, 85,014
     - 62,379, 85,728
     - 65,339, 88,723
   * - Registers, behind a clock gate
     - 9,470
     - 9,470, 5,225
     - 9,763, 5,225
   * - Clock-rule nets, trunk on Metal4 and Metal5
     - 568
     - 632, 56,535 and 53,465 um
     - 644, 60,988 and 52,724 um
   * - Delay cells, hold buffers (own breakdown)
     - 
     - 94, 881
     - 62, 655
   * - Utilization after scan insertion, final
     - 51.92%, 60.9%
     - , 61.30%
     - 52.93%, 62.18%
   * - IR drop
     - 0.385%
     - 0.182%
     - 0.331%

The power in the window rises by 2.15 mW against rebuild-13, with 293 more
registers, none of them behind a clock gate, and the tree below them.
Whole-run power was not measured on rebuild-15.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis to grid
     - 1 min 32 s
   * - Placement
     - 6 min 26 s
   * - Tree and repair (second call)
     - 2 min 16 s
   * - Global route
     - 11 min 12 s
   * - Clock pass
     - 6 min 25 s
   * - Signal pass and extraction
     - 34 min 35 s
   * - ECO rounds 1 and 2
     - 28 min 54 s, 18 min 31 s
   * - Final stage and GDS
     - 4 min 4 s
   * - Hand-off views
     - 6 min 2 s
   * - ``signoff run --record`` (drc 2,423 s) and own checks
     - about 55 min

The first call spent about 50 min from the tree stage to the stop in the
clock pass. ``layout_r15.png`` in runs/ is the run's GDS drawn by
``scripts/layout_picture.py``.

Left unchecked
--------------

The notes of the run that leave something out: SRAM contents are black
boxes in LVS and DRC; DRC density was not checked; the router's checker
skips some LEF58_ENCLOSURE rules, and held clock-rule nets to the LEF's
spacing (the own ``clock_trunk`` measures the rule's 0.42 um); power
activity comes from a simulation without cell delays, so glitch power is
left out; ``rtl`` rests on 20,000 random cycles for 3 of 32,059 compare
points and compares with ``scan_en`` = 0 only; IR drop is static with ideal
supplies at the feed points.

Release bars
------------

``signoff run --release`` ran once on the same layout, in the run's clone
at efc7871, with an output folder of its own::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All seven planted faults were caught, ``clock_trunk_stripped_rule`` among
them, and the record check found the run's figures equal to
runs/signoff.csv. This does not make rebuild-15 a release run.
