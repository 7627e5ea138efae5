trunk-4: the clock_trunk net set and the trunk via metal
=========================================================

trunk-4 corrects the own ``clock_trunk`` check and runs it again on
rebuild-9's final database (``6_final.odb`` of dffdf34, the release 1.1
layout). Nothing in the flow or the layout changed.

Cause
-----

The walk called a clock net a leaf net as soon as one of its loads passed no
clock on. The clock routing pass puts antenna diodes on the long spines, so
every spine that gained a diode dropped out of the measured set. On rebuild-9
the check reported 564 nets above the leaf level, while the tree stage gives
568 nets the clock rule. The four missing nets are the spines that carry the
33 diodes (``clock_spine_control1_net`` with 25, ``clock_spine_control0_net``
with 6, ``clock_spine_column_net`` and ``clock_spine_pwm_net`` with one each).
Their wire and spacing were never measured, and the check had no way to see
the difference, because it read only its own set.

The spacing check also skipped the via metal of the trunk nets. The pads of
Via3 and Via4 on Metal4 and Metal5 were compared only as other nets' shapes.

Fix
---

- A net is above the leaf level when it drives at least one cell that passes
  the clock on, whatever else it drives. The log names each such net that
  also has other loads.
- The walk's set is compared, by database net name, with the nets that carry
  the rule ``clock_trunk``. Both counts are printed and each net in only one
  set fails on its own line. The union of both sets is measured.
- The Metal4 and Metal5 pads of the trunk nets' own vias are measured against
  the rule's 0.42 um, in the table as ``via`` and, within 2 um of a pin,
  ``pin via``. The pin pads get no allowance. They kept at least 0.495 um on
  rebuild-9, because the signal route and the ECO hold the clock-rule via
  metal grown by 0.21 um like the wire, so relief down to the kit's Mn.b
  spacing (0.21 um) is not needed.

Results
-------

From ``rebuild9_clock_trunk_netset.txt`` in runs/reports::

    clock_trunk: walk finds 568 nets above the leaf level (4 of them also drive registers, diodes or macro pins), 1375 leaf nets
    clock_trunk: 568 nets carry the rule clock_trunk in the database
    clock_trunk: 0 nets in one set and not the other
    clock_trunk: 0 segments off Metal4 and Metal5 or below double width beyond 2.0 um of a pin
    Metal4   pin via      3740       0      0.495  clknet_0_clock_tap_control1_1 at (528.00, 277.35)
    Metal5   wire         2059       0      0.426  clknet_0_clock_tap_north0 at (1283.92, 919.18)

.. list-table::
   :header-rows: 1

   * - Figure on rebuild-9
     - Before
     - After
   * - Nets above the leaf level
     - 564
     - 568
   * - Nets with the rule ``clock_trunk``
     - not read
     - 568, 0 in one set only
   * - Metal4 and Metal5 length at 0.4 um
     - 46,156.69 and 47,681.54 um
     - 49,041.01 and 47,821.40 um
   * - Segments off Metal4 and Metal5 or narrow
     - 0
     - 0
   * - Metal4 least spacing, wire and patch
     - 0.435 um (3,592 shapes)
     - 0.435 um (3,713 shapes)
   * - Metal5 least spacing, wire and patch
     - 0.426 um (2,317 shapes)
     - 0.426 um (2,353 shapes)
   * - Via pads, Metal4 and Metal5
     - not measured
     - 0.495 and 0.540 um (1,988 and 1,962 pads)
   * - Pin via pads, Metal4 and Metal5
     - not measured
     - 0.495 and 0.539 um (3,740 and 1,224 pads)
   * - Verdict
     - PASS
     - PASS

Every clock net above the leaf level of the release 1.1 layout is on Metal4
and Metal5 at 0.4 um beyond 2 um of a pin, and none of its wire, patches or
via pads is closer than 0.42 um to another net.

Bad inputs
----------

Each case was made from rebuild-9's final database and checked with both
the previous and the corrected script.

.. list-table::
   :header-rows: 1

   * - Case
     - Previous check
     - Corrected check
   * - ``crowd_net.tcl net=clock_spine_control1_net``
     - PASS, 564 nets
     - FAIL, ``clock_spine_control1_net Metal4 wire 0.300 um to crowd_net``
   * - ``strip_rule.tcl net=clock_spine_control1_net``
     - PASS, 564 nets
     - FAIL, ``clock_spine_control1_net is above the leaf level but carries no rule``
   * - ``crowd_via.tcl net=clknet_0_clock_tap_control1_1``
     - PASS
     - FAIL, two Metal4 pin via pads at 0.300 um to ``crowd_via``
   * - ``narrow_net.tcl net=clock_trunk_repeater1_net``
     - not run
     - FAIL, the net in one set only and 19 narrow segments

The first ``crowd_via`` placement lay 0.30 um from a ``TAPER`` patch as well,
and the previous check caught it through the patch. The case now keeps the
new wire 0.42 um from the net's wire and patches, so only via metal is
crowded.

Not checked: a net that carries the rule but is not above the leaf level
(the other direction of the comparison) has no bad input. The via pads'
spacing to other nets' pins on the layers below Metal4 is outside this check,
and sign-off's DRC covers it.
