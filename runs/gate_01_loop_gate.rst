g-1 to g-5: the loop datapath gate through the tree and global routing
=======================================================================

The power breakdown of release 1.1 (power-1, ``rebuild9_power_breakdown.txt``
in runs/reports) put 28.1 of the window's 104.7 mW in ``u_loop``: 14.3 mW in
its register clock pins and 5.0 mW in its leaf clock, with none of its 2,249
registers gated, although the loop works only from beat 0 to row 7's shadow
write, about 145 of every 1,667 cycles. The next levers were the PWM (4.5
mW of clock pins in registers that hold), ``u_regs`` (2.9 mW) and
``u_smp`` (1.3 mW). The loop datapath got a clock gate on ``sweep_busy``
(e58b494), hung on the band spines in place of taps, and was judged at
global route before any detailed routing.

Runs
----

All five start from the same placement (``make global-route`` in the main
build folder with the RTL and tree stage of e58b494). g-2 to g-5 rerun the
global-route stage on g-1's tree database with a changed copy of
``global_route.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Global-route stage
     - Result
   * - g-1
     - as in release 1.1
     - Setup repair stalled in its first pass for over 40 minutes (the
       resizer undoing the router's guides, ``dbGuide::destroy`` under
       ``journalRestore``); stopped. Rerun with ``-verbose``, it stalled
       after iteration 320.
   * - g-2
     - timing repair outside the incremental session, then a new global
       route
     - Finished; setup -0.806 ns after repair. Used for the power
       comparison below.
   * - g-3
     - as g-2, in two rounds
     - Setup -0.637 ns after repair, -0.658 ns after antenna repair, on a
       PWM path with a 0.26 pF net
   * - g-4
     - incremental, moves limited to unbuffer, size up, swap and buffer
     - Stalled after iteration 320 like g-1; stopped
   * - g-5
     - incremental, ``-skip_buffer_removal``
     - Setup repair in 1,368 iterations and about two minutes, +0.009 ns
       after repair and -0.160 ns after antenna repair; fast hold -0.017 ns
       at SRAM address pins, which the ECO repairs

g-4 and g-5 locate the stall: only buffer removal was left out in g-5.
Taking a buffer out of a large net merges it and reroutes it in the
incremental session, and when the resizer rejects the move, the journal
destroys the merged net's guides one at a time. The flow keeps the
incremental session and takes out no buffers in setup repair at global route
and in the ECO (ca7d753).

Tree stage (g-1)
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-9
     - g-1
   * - Gate groups on the spines
     - 0
     - 11 (control0 2, control1 5, corridor 2, PWM 2)
   * - Taps (control0, control1, corridor, PWM, north branches)
     - 6, 7, 3, 5, 3
     - 4, 3, 2, 3, 2
   * - Loads on the trunk and on the column spine
     - 8 and 8
     - 8 and 8
   * - Delay cells from balancing
     - 55
     - 94
   * - Latest group on the placement estimate
     - 1.864 ns
     - 1.927 ns
   * - Clock-rule nets
     - 568
     - 632
   * - Setup and fast hold after the tree stage's repair
     - 0.000 and +0.047 ns
     - -0.004 and +0.050 ns
   * - Cells after the tree stage
     - 83,719
     - 83,847

The enable of the loop gate comes from two flops (``sweep_held`` in the
sequencer and ``sweep_begin`` in the sample input), and each copy of the
gate takes its clock from the spine, about 0.7 ns before the registers. On
g-1's tree database at the slow corner, with the grade's derates and
placement parasitics, the worst enable path (to the PWM band's second copy)
has +2.437 ns of setup slack, and the fastest has +0.731 ns of hold at the
fast corner.

Power at global route
---------------------

The activity of each global-route database comes from sign-off's power
check run on that database's own netlist over the power window, with an
output folder of its own: the workload simulation finishes (BENCH PASS)
and writes the activity of every pin, and the check then stops at
extraction, because nothing is routed. Nets that share a name with an
instance were renamed first, as the route stage does. The own
``power_breakdown`` then read the database with placement-estimated wires
and annotated every pin, clock pins included
(``gate_grt_power_breakdown.txt`` in runs/reports).

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - rebuild-9
     - g-2
   * - Clock tree above the leaf level
     - 10.15
     - 8.43
   * - Leaf nets, tap and gate buffers
     - 27.55
     - 21.80
   * - Delay cells
     - 0.22
     - 0.35
   * - Clock gates
     - 0.04
     - 0.06
   * - Registers
     - 46.79
     - 34.30
   * - Hold buffers
     - 0.31
     - 0.37
   * - Repair and port buffers
     - 7.98
     - 7.16
   * - Other logic and SRAMs
     - 11.11
     - 9.49
   * - Total
     - 104.13
     - 81.97
   * - ``u_loop``
     - 27.98
     - 8.74

The loop gate takes 22.2 mW (21%) out of the window at global route,
against the 10% that the goal asks, so the other levers were not needed and
no other bank was gated. OpenSTA's own report on the same inputs with the
slow corner's wire factor read 107.0 and 84.5 mW.

Not checked here
----------------

g-2's timing does not represent the flow, which keeps the incremental
session (g-5). No run here was routed in detail; the release run routes the
committed flow from a clean clone.
