trunk-3: the clock pass through detailed routing, ECO and sign-off
==================================================================

trunk-3 ran the new routing stage and ECO on rebuild-6's global-route
database (a copy of rebuild-6's build folder up to ``6_1_global_route.odb``),
to judge the method of trunk-2 on the whole design before the release run.
Both routing passes ran with the route stage of 1be0ed1 (the clock pass by
``make``, the signal pass by hand after the fault below), the ECO rounds with
the fixes of 05ba237 and dffdf34, and the final stage and GDS as in ``make
final``.

What it found
-------------

Three faults stopped the trial, and each was fixed in the flow before the
release run:

- The signal route after the clock route in one OpenROAD session stopped
  with DRT-0218 on signal nets. The router keeps what it read of the design
  between calls, when the held nets had changed. Each pass now runs in a
  session of its own (``ROUTE_PASS``).
- The signal route on the clock pass's database routed to 0 violations in
  31 minutes and then crashed while writing its access points back (signal
  11 in ``dbITerm::setAccessPoint``). A short test with one routing
  iteration crashed in the same place, and went through once the access
  points left by the clock pass were cleared first. The flow now clears
  them (``clear_access_points``) before every route with held nets.
- The ECO stopped twice on pin names: an SRAM bus pin (``A_DIN[62]``) whose
  brackets it escaped, and a repeater load whose instance name it read from
  the database with the escapes already in it. ``report_pin`` now tries the
  name as given first (05ba237, dffdf34).

Results
-------

Figures are at the slow corner in the functional mode unless marked.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock pass
     - 568 nets, 0 router markers, 0 segments off Metal4 and Metal5, 4 spines
       over the antenna rule, 33 diodes in two rounds, 0 violations left,
       about 6 minutes
   * - Signal pass
     - 0 router markers in 31 minutes (1,850 s), 48 antenna nets; setup met
       and hold +0.035 ns fast on the flow's extraction
   * - ECO round 1
     - 6 repeaters, 300 cells changed, 518 nets routed again, 0 markers, 0
       antenna nets, 931 s (rebuild-6: 22 min 20 s)
   * - ECO round 2
     - 10 cells changed, 23 nets routed again, 0 markers, 853 s (rebuild-6:
       19 min 39 s); setup +0.190 ns, hold +0.080 ns fast on the flow's
       extraction
   * - Final
     - 84,768 cells, 60.89% utilization
   * - Sign-off, ``--only parasitics,slack,electrical,clocks,routing,lvs,antenna``
     - 7 passed; setup +0.334 ns, hold +0.097 ns fast, port skew 0.109 ns,
       register clock slew 101 ps
   * - Own ``clock_trunk``
     - PASS
   * - Clock group means, ``scripts/clock_groups.tcl``
     - 1.816 to 1.953 ns (rebuild-6's routed layout: 1.809 to 1.980 ns)

The trunk report of the final layout::

    clock_trunk: 564 nets above the leaf level, 1379 leaf nets
    clock_trunk: rule clock_trunk keeps 0.420 um on Metal4
    clock_trunk: rule clock_trunk keeps 0.420 um on Metal5
    total                                    Metal4       0.400    46156.69
    total                                    Metal5       0.400    47681.54
    layer     segments     below   least um  where
    Metal4        3592         0      0.435  clksplit_clknet_0_clock_apb_root_0_net at (31.88, 1020.60)
    Metal5        2317         0      0.426  clknet_0_clock_tap_north0 at (1283.92, 919.18)
    clock_trunk: PASS, every net above the leaf level on Metal4 and Metal5 at double width and clear of other nets by its clock rule's spacing

The ECO no longer takes up the clock-rule nets, so its rounds route only
the nets of changed cells. Each round still spends most of its time on
extraction and timing.

Not run on trunk-3: sign-off's drc, the checks of the RTL and netlists, the
hand-off views and the other own checks. The release run covers them.
