rebuild-17: three ECO rounds on main's RTL through make signoff
=============================================================

rebuild-17 builds the RTL of 03a5ed5 with the flow of c080f09, which adds
the ECO repeater fix of 84d8853 and a third ECO round. It ran as one
uninterrupted ``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-17`` in
a fresh clone of c080f09, with an empty build folder and an empty HOME, from
06:15 to 10:50.

Every stage up to detailed routing gave the figures of rebuild-16: 65,353
cells without buffers after synthesis, +0.072 and then +0.013 ns at the slow
corner after global routing, 641 clock-rule nets with 0 antenna violations
in the clock pass, 0 router markers after the signal pass (3,277 s).

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Changed cells
     - Nets routed again
     - Slow setup before routing
     - Slow setup on its extraction
     - Time
   * - 1
     - 1,063
     - 1,928
     - +0.153 ns
     - -0.222 ns
     - 2,915 s
   * - 2
     - 22
     - 54
     - +0.225 ns
     - +0.005 ns
     - 2,482 s
   * - 3
     - 12
     - 22
     - +0.253 ns
     - +0.159 ns
     - 1,096 s

Round 1 put the repeater ``eco_1_repeater_1`` on ``net28325``, the net to
``u_hall.stage2_data[10]`` that rebuild-16 left at 0.811 ns, and two more on
its neighbours ``net28329`` and ``net28331``. Round 2 again put a repeater on
the select net ``net21045`` from ``u_loop.odd_select[0]`` across the SRAM
column, and round 3 repaired the paths through it on round 2's extraction.
Every round ended with 0 router markers and 0 antenna violations.

Verdict
-------

``signoff run --record`` ended with::

    SIGNOFF FAIL akita_cca (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The only failed items were the three rows of signoff/pending that the run
had closed, each reported as ``nothing fails under the pending row ...:
remove the row``. Every measured item passed: setup +0.294 ns (goal +0.15),
hold +0.094 ns (goal +0.05), power 85.98 mW in the window (goal 94.47),
register clock slew 145 ps at typical (150), worst data slew 0.761 ns at
``wire37037/A`` against 0.8 (runs/reports/rebuild17_max_slew_func_slow.txt),
DRC 0 markers (3,296 s), bench, gatesim 24 of 24, coverage 99.6% and 98.5%,
mutants 29 of 30 and 20 of 20. The own checks ended ``own: 0 failed``
(runs/reports/rebuild17_own.txt). Sign-off counted 65,351 logic cells and
89,157 placed cells at 62.55%.

The rows were removed from signoff/pending after the run. ``signoff run``
was not run again with the rows removed, so no run of this layout has
printed SIGNOFF PASS, and the layout is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-16
     - rebuild-17
   * - Setup, sign-off
     - +0.106 ns
     - +0.294 ns
   * - Hold, sign-off
     - +0.093 ns
     - +0.094 ns
   * - Worst data slew, slow corner
     - 0.811 ns
     - 0.761 ns
   * - Register clock slew at typical
     - 146 ps
     - 145 ps
   * - Power in the window
     - 85.98 mW
     - 85.98 mW
