route-1: first detailed routing, lost to antenna repair
=======================================================

Detailed routing ran on the global routes of grt-4 (commit 13a990e, before
RTL freeze), on 8 pinned threads. The router converged in six iterations and
49 minutes, with nearly all of its work on Metal2:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min)
     - Violations
     - Of which on Metal2
   * - 0
     - 14.8
     - 42,270
     - 20,591 (spacing and shorts)
   * - 1
     - 14.3
     - 18,351
     - 16,299
   * - 2
     - 14.4
     - 17,649
     - 15,562
   * - 3
     - 4.6
     - 415
     - 383
   * - 4, 5
     - 0.4, 0.0
     - 1, 0
     -

::

    [INFO DRT-0267] cpu time = 05:56:28, elapsed time = 00:48:52, memory = 4537.22 (MB), peak = 5142.99 (MB)
    flow:  3104.2 s  detailed route
    [INFO ANT-0002] Found 64 net violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    Total Placement Failures:         98
    [ERROR DPL-0036] Detailed placement failed.

The stage then failed. Global routing had already filled every free site,
so the 98 diodes that antenna repair wanted for the 64 nets had nowhere to
go, and the stage ended before it wrote a database; the routed layout was
lost. The routing stage now writes ``6_2_route_unrepaired.odb`` as soon as
the router ends, takes the fill out before antenna repair (one iteration, as
the tool asks for on detailed routes), puts it back, and routes the changed
nets again.

Not measured on this run: timing on extracted wires, DRC and LVS, since no
database was kept.
