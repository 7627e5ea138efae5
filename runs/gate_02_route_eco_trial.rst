g-6: detailed routing and ECO of the gated design (trial)
=========================================================

g-6 ran the route stage and both ECO rounds on g-5's global routes, in
g-5's build folder, with the route and ECO scripts run by hand as ``make``
runs them. Its global route equals the one that the release run makes,
because the flow of ca7d753 and later repeats exactly at four threads, so
the trial ran about 40 minutes ahead of the release run and found a fault
in the ECO before the release run reached it.

What it found
-------------

ECO round 1 stopped with::

    eco: clock_gate_buffer_control1_3_delaytree0_0 changed on the clock-rule net clock_spine_control1_net

The ECO holds the clock-rule wires as fixed shapes, so it stops when a
cell on such a net changes. The cell is a balance delay cell in front of a
copy of the loop gate on the control1 spine. Marking every cell on a
clock-rule net ``dont_touch`` (e34b08e) did not help. A probe of the cell's
master and place after every step showed that it kept its master and moved
by 2.4 um (from x 537.12 to 534.72 um) in the antenna repair, which places
diodes beside the gate pins of long nets and legalizes around them. The
ECO now also locks every cell on a clock-rule net from its first step until
the clock wires are released (505c6b5), and the trial then ran through.
The release runs rebuild-10 (8871435 and ca7d753) and rebuild-11 (e34b08e)
were stopped before their ECO, because the fault lay ahead of them.

Results
-------

Figures are the flow's own, on its extraction, at the slow corner in the
functional mode unless marked.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock pass
     - 0 router markers, 0 segments off Metal4 and Metal5, 2 clock-rule
       nets given diodes, about 6 minutes
   * - Signal pass
     - 0 router markers in 2,867 s (rebuild-9: 1,850 s), 75 antenna nets,
       fast hold -0.050 ns
   * - ECO round 1
     - 2,084 clock cells locked, 1,270 cells changed (345 hold buffers, 5
       repeaters), 2,322 nets routed again, 1,552 s; setup +0.085 ns, hold
       -0.181 ns slow and -0.125 ns fast on the new extraction
   * - ECO round 2
     - 38 cells changed, 75 nets routed again, 0 markers, 0 antenna nets,
       2,279 s; setup +0.093 ns, hold +0.080 ns fast
   * - Cells, utilization
     - 85,400 placed, 61.28%

Round 1's new hold misses (-0.181 ns at the slow corner) come after its
repair read +0.264 ns before routing. Round 2 repaired them. Each round
spent most of its time in antenna repair and the rerouting of the diodes'
nets (575 s and about 1,240 s), against 14 and 13 minutes for a whole
round of rebuild-9.

Not checked here
----------------

The trial did not make the final database, GDS or sign-off figures; the
release run does. Its setup of +0.093 ns on the flow's extraction is below
the goal of +0.15 ns, while on rebuild-9 sign-off read setup 0.14 ns better
than the flow's last ECO report, so the release run's sign-off decides the
goal.
