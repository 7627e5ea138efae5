Release notes
=============

Release 1.0 of ``akita_cca`` is **signed off**: run rebuild-6, a clean
``make signoff`` of commit 966d0ad, ended with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the release bars (``signoff run --release``) passed on the same layout.
Setup (+0.281 ns) and hold (+0.096 ns) are met in every mode and corner,
with no slew, capacitance or fanout miss, no DRC marker and no open net.
One of the project's own checks stays open; it is listed below.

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
   * - Layout
     - run rebuild-6, ``make signoff SIGNOFF_ARGS=--record
       RUN_NAME=rebuild-6`` on a clean clone of commit 966d0ad
   * - Hand-off views
     - the same run's final database; the hand-off stage ran again at
       commit fc88b38, which takes the dates out of the GDS and SPEF
   * - Release commit
     - the commit that adds these notes
   * - Figures
     - runs/signoff.csv, runs/rebuild_06_make_signoff.rst

Views
-----

``make handoff`` wrote the views into ``build/flow/handoff``, each corner in
OpenROAD sessions of its own. runs/handoff_manifest.txt is the generated
copy of their manifest with the full SHA-256 sums; the first 16 digits are
given here. The views are not committed. doc/integration.rst describes each
view and how it was read back.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``akita_cca.gds``
     - 97,873,888
     - ``52c5d59ac920f75d``
   * - ``akita_cca.lef``
     - 153,960
     - ``607b34b9216198b6``
   * - ``akita_cca.v``
     - 10,299,348
     - ``a158e5a670cd312d``
   * - ``akita_cca_fast_1p32V_m40C.spef``
     - 91,930,989
     - ``906f080ecfdb21f4``
   * - ``akita_cca_fast_1p32V_m40C_early.lib``
     - 638,285
     - ``c996fb3d318b1142``
   * - ``akita_cca_fast_1p32V_m40C_late.lib``
     - 638,284
     - ``d7b1f8d41e3cb3aa``
   * - ``akita_cca_figures.txt``
     - 6,429
     - ``33dd1da3a2b832e0``
   * - ``akita_cca_func_fast_1p32V_m40C.sdc``
     - 5,201
     - ``4c854b2a6314a602``
   * - ``akita_cca_func_slow_1p08V_125C.sdc``
     - 5,202
     - ``2730f5ed0b445cc8``
   * - ``akita_cca_func_typ_1p20V_25C.sdc``
     - 5,199
     - ``1aff2d8644e73d86``
   * - ``akita_cca_pg.v``
     - 19,825,064
     - ``774883e320fb2883``
   * - ``akita_cca_pins.csv``
     - 58,513
     - ``47bbb88c4c037d6c``
   * - ``akita_cca_shift_fast_1p32V_m40C.sdc``
     - 5,186
     - ``894bd073851699a9``
   * - ``akita_cca_shift_slow_1p08V_125C.sdc``
     - 5,186
     - ``03a19175de15ee63``
   * - ``akita_cca_shift_typ_1p20V_25C.sdc``
     - 5,184
     - ``c5ffa43ecd4b6d59``
   * - ``akita_cca_slow_1p08V_125C.spef``
     - 91,845,822
     - ``b576b62e26308212``
   * - ``akita_cca_slow_1p08V_125C_early.lib``
     - 638,310
     - ``ce646025e626b7b0``
   * - ``akita_cca_slow_1p08V_125C_late.lib``
     - 638,309
     - ``820e6943d4e49ab3``
   * - ``akita_cca_typ_1p20V_25C.spef``
     - 91,862,240
     - ``292e5c72adb2b022``
   * - ``akita_cca_typ_1p20V_25C_early.lib``
     - 638,298
     - ``df2c7e6513484820``
   * - ``akita_cca_typ_1p20V_25C_late.lib``
     - 638,297
     - ``5da3f59b96fde36a``

The hand-off stage of rebuild-5, the same flow from another empty build
folder, gave the same bytes for every view but ``akita_cca_figures.txt``,
which names its run.

The own check ``handoff_views`` read these views back and passed: every LEF
pin equals the GDS and the pin table, both netlists read and link, and the
timing models' port slacks agree with flat timing within 23 ps at every
corner in both modes, against a tolerance of 30 ps.

Reproduction
------------

The release commit differs from 966d0ad, the commit that rebuild-6 was
cloned from, in its flow only by the hand-off step that takes the dates out
(``flow/lib/handoff_repeatable.py`` and its line in the Makefile); every
stage before the hand-off has the same inputs, by content, as in rebuild-6.
Two runs from empty build folders (rebuild-5 and rebuild-6) gave the same
verdict and sign-off figures, and with the date step both gave the same
views byte for byte, but for the figures file, which names its run. A single
``make signoff`` of the release commit itself, from an empty build folder,
has not been run. Stage times are in runs/rebuild_06_make_signoff.rst.

Release bars
------------

``signoff run --release`` ran once on rebuild-6's layout, at commit
966d0ad, from 10:47 to 11:07::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught, and the record check found rebuild-6's
figures equal to runs/signoff.csv.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run rebuild-6)
     - Cause
   * - Own ``clock_trunk``
     - 324 segments of clock-rule nets off Metal4 and Metal5 beyond 2 um
       of a pin (739 um of Metal2 and 1,687 um of Metal3, against 94,499
       um on Metal4 and Metal5)
     - Mostly direct Metal2 and Metal3 joins between clock cells a few
       rows apart, which the detailed router takes off their guides. Three
       fixes (layer range and rule, guides cut to via stacks, padding)
       left the class in place. Sign-off's clock checks and the own
       ``clock_slew`` pass on the same tree.

Known weaknesses: the ECO routes the 568 clock-rule nets again whole in
every pass (doc/flow.rst, Final layout), which made each of rebuild-6's ECO
rounds about 20 minutes; and the clock groups are balanced on the placement
estimate, so their mean arrivals spread from 2.014 to 2.260 ns on the global
routes (design review K3; rebuild-6's report of them equals rebuild-4's).
