Release notes
=============

Release 1.0 of ``akita_cca`` is **not signed off**. Its views come from run
rebuild-4, a clean ``make signoff``, whose verdict is::

    SIGNOFF FAIL akita_cca (not signed off): 25 passed; failed: drc, slack; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

drc and slack failed there only on pending rows of rebuild-2 with nothing
left under them: the run found no DRC marker, and setup (+0.248 ns) and hold
(+0.096 ns) are met in every mode and corner. This release removes those
rows. The items below stay open.

Release
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0
   * - RTL
     - frozen at commit 26c7892
   * - Layout and hand-off views
     - run rebuild-4, flow of commit 16877d5, on a clean clone
       (``make signoff SIGNOFF_ARGS=--record``, which builds the views)
   * - Release commit
     - the commit that adds these notes
   * - Figures
     - runs/signoff.csv, runs/rebuild_04_make_signoff.rst

Views
-----

``make handoff`` wrote the views into ``build/flow/handoff``, each corner in
an OpenROAD session of its own. runs/handoff_manifest.txt is the generated
copy of their manifest with the full SHA-256 sums; the first 16 digits are
given here. The views are not committed. doc/integration.rst describes each
view and how it was read back.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``akita_cca.gds``
     - 97,858,998
     - ``519accc662943218``
   * - ``akita_cca.lef``
     - 153,960
     - ``607b34b9216198b6``
   * - ``akita_cca.v``
     - 10,298,971
     - ``d7c4777093f7a934``
   * - ``akita_cca_fast_1p32V_m40C.spef``
     - 91,923,946
     - ``c23f4a257d3d1460``
   * - ``akita_cca_fast_1p32V_m40C_early.lib``
     - 638,285
     - ``416307665735683f``
   * - ``akita_cca_fast_1p32V_m40C_late.lib``
     - 638,284
     - ``5c86dd60080ba28b``
   * - ``akita_cca_figures.txt``
     - 6,453
     - ``ccfc98781add1bdc``
   * - ``akita_cca_func_fast_1p32V_m40C.sdc``
     - 5,201
     - ``aa74d2c07959299b``
   * - ``akita_cca_func_slow_1p08V_125C.sdc``
     - 5,202
     - ``02b2bdef670b4d48``
   * - ``akita_cca_func_typ_1p20V_25C.sdc``
     - 5,199
     - ``5c16cdf91f960ef5``
   * - ``akita_cca_pg.v``
     - 19,824,806
     - ``cc0e3fada029ecf1``
   * - ``akita_cca_pins.csv``
     - 58,513
     - ``47bbb88c4c037d6c``
   * - ``akita_cca_shift_fast_1p32V_m40C.sdc``
     - 5,186
     - ``fb93952de4e6497d``
   * - ``akita_cca_shift_slow_1p08V_125C.sdc``
     - 5,186
     - ``1375544a904cf0b0``
   * - ``akita_cca_shift_typ_1p20V_25C.sdc``
     - 5,184
     - ``f1347b23dedccd9f``
   * - ``akita_cca_slow_1p08V_125C.spef``
     - 91,839,119
     - ``ff135a9913afbf33``
   * - ``akita_cca_slow_1p08V_125C_early.lib``
     - 638,310
     - ``3875fba5ab5c3695``
   * - ``akita_cca_slow_1p08V_125C_late.lib``
     - 638,309
     - ``d0ce9173bdb670f7``
   * - ``akita_cca_typ_1p20V_25C.spef``
     - 91,855,323
     - ``43324dfb7e34f291``
   * - ``akita_cca_typ_1p20V_25C_early.lib``
     - 638,298
     - ``7aa6e5113bb8ca90``
   * - ``akita_cca_typ_1p20V_25C_late.lib``
     - 638,297
     - ``d17952fe5e33c4ee``

The own check ``handoff_views`` read the views back on rebuild-4 and passed:
every LEF pin equals the GDS and the pin table, both netlists read and link,
and the timing models' port slacks agree with flat timing within 30 ps at
every corner in both modes.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run rebuild-4)
     - Cause and next step
   * - Slew over 0.8 ns
     - 7 pins at the slow corner (worst ``_211975_/A1``, 1.239 ns), 3 at
       the typical and 3 at the fast corner; no capacitance miss
     - Two long nets need a repeater: one driven by the repair buffer
       ``wire38144``, already ``sg13g2_buf_16``, around the SRAM column,
       and ``mem_rdata[164]`` from a read-data flop at its largest size.
       The ECO only resizes. Bounding the wire length in design repair at
       global routing is the next step.
   * - Own ``clock_trunk``
     - 344 segments of clock-rule nets off Metal4 and Metal5 beyond 2 um
       of a pin
     - Mostly direct Metal2 and Metal3 joins between clock cells a few
       rows apart, off their guides. Three fixes (layer range and rule,
       guides cut to via stacks, padding) left the class in place.

The release bars (``signoff run --release``) were run once on rebuild-4's
layout, at commit 71a0300 (the pending rows of drc and slack removed), in
25 minutes::

    SIGNOFF FAIL akita_cca (not signed off): 29 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught, including the clock-slew fault that now
weakens the first trunk repeater, and the record check found rebuild-4's
figures equal to runs/signoff.csv. electrical fails on the 7 slew pins
above, since a release admits no pending row.
