trunk-1 and trunk-2: the clock-rule nets routed alone
=====================================================

Both trials route only the 568 clock-rule nets of rebuild-6's global-route
database (``6_1_global_route.odb``, commit 966d0ad), with every other net held
as a special net, and count the clock wire that leaves Metal4 and Metal5
more than 2 um from a pin, as the own ``clock_trunk`` does. They ran with
``scripts/clock_only_route.tcl`` at 6 threads, ``method=windows margin=1.2``
for trunk-1 and ``method=stacks`` for trunk-2.

Cause
-----

On every routed layout up to rebuild-6 the detailed router joined clock
cells a few rows apart directly on Metal2 and Metal3 (324 segments on
rebuild-6). The three fixes tried before it only asked the router to prefer
Metal4 and Metal5. Both trials take the lower layers away from the router
instead.

- trunk-1 covers Metal2 and Metal3 with obstructions everywhere except in a
  window 1.2 um around each clock-rule pin, with the clock guides lifted to
  Metal4 and Metal5 and 1 um pin guides below.
- trunk-2 sets the routing range to Metal4 and Metal5 and gives
  ``detailed_route -via_access_layer Metal1``, so that each pin can only be
  reached by a via stack. The Metal2 and Metal3 guides are lifted onto
  Metal4 and Metal5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - trunk-1 (windows)
     - trunk-2 (via stacks)
   * - Segments off Metal4 and Metal5 beyond 2 um of a pin
     - 44 (147.3 um)
     - 0
   * - Router markers
     - 0
     - 0
   * - Clock-rule nets without wire
     - 0
     - 0
   * - Routing time
     - 147 s
     - 145 s

In trunk-1 the windows of neighbouring pins overlap where clock cells stand
close together, and the router joined such pins inside the merged windows,
for example a 2.6 um Metal3 jog between two delay cells of
``clock_tap_channel2``. Smaller windows were not tried, since trunk-2
took the class away without them.

trunk-2 drew only 0.4 um Metal4 and Metal5 wire and one stack of
``Via1``, ``Via2`` and ``Via3`` at each of the 2,507 cell pins (``Via3``
only at the two clock ports, which are on Metal3). The router added a
Metal2 and a Metal3 patch to each stack, which brings the pads to 0.146
um2, above the layers' minimum area of 0.144 um2.

The via stacks on the kit's deck
--------------------------------

The routed database of trunk-2 was written as DEF, streamed with
``flow/lib/stream_gds.py`` and checked with the kit's ``run_drc.py`` on the
tables ``metal1``, ``metaln``, ``via1`` and ``vian``::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

The minimum area of Metal2 to Metal5 (M2.d and its like) is an extra rule
of the kit's deck that table mode does not run. A short KLayout script that
merges each layer and counts the polygons below 0.144 um2 found none on
Metal2 to Metal5. The cells' own Metal1 was not judged by it.

Four spines (``clock_spine_control0``, ``clock_spine_control1``,
``clock_spine_pwm``, ``clock_spine_column``) break the antenna rule in
trunk-2, because each gate now sees the whole Metal4 route through its
stack. The flow's clock pass repairs them with diodes (run trunk-3).

Decision
--------

The flow routes the clock-rule nets as in trunk-2 (``route_clock_nets`` in
``flow/lib/clock_route.tcl``) and then the signals around them (run
trunk-3).
