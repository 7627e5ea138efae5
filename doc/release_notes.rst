Release notes
=============

Release 1.2 of ``akita_cca`` is signed off, and it is the release to
integrate. Releases 1.0 and 1.1 carry a deadtime defect (see Known defect of
releases 1.0 and 1.1), and release 1.0 was never signed off.

Release 1.2
-----------

Release 1.2 holds every gate command by the specification's Gate commands
rule and takes power out of the clock, on release 1.1's outline, floorplan,
layers and grade. Run rebuild-18, a clean ``make signoff`` of commit
1b7a0a5, ended with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every one of the project's own checks passed on the same run
(``own: 0 failed``). Setup (+0.294 ns) and hold (+0.094 ns) are met in every
mode and corner, with no slew, capacitance or fanout miss, no DRC marker and
no open net, and the power in the window is 85.98 mW against the goal of
94.47 mW.

Release
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.2
   * - RTL
     - commit 03a5ed5
   * - Flow and constraints
     - commit c080f09
   * - Layout
     - run rebuild-18, ``make signoff SIGNOFF_ARGS=--record
       RUN_NAME=rebuild-18`` on a fresh clone of commit 1b7a0a5 with an
       empty build folder and an empty HOME, without a restart
   * - Hand-off views
     - ``make handoff`` inside the same run
   * - Release commit
     - 52b90ee, which differs from 1b7a0a5 only in runs/, the documents and
       the README
   * - Figures
     - runs/signoff.csv, runs/rebuild_18_make_signoff.rst

What changed against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Deadtime. A switch never turns on until its partner has been off for
  ``PWM_DEADTIME`` cycles, whatever moved its comparison: a load event, a
  carrier restart, ``PWM_EN`` or a settings write. A ``PWM_DEADTIME``
  write holds every group for the new deadtime. The hold costs 2,960 logic
  cells and 293 flops (RTL of 82c1c3d, 8d863fa and 03a5ed5;
  runs/rtl_01_deadtime_hold.rst).
- Specification, Carrier. Outside the legal carrier settings the
  specification promises only that a leg never has both switches on.
- Loop clock gate. The 2,249 loop datapath registers are clocked through a
  gate that opens on ``sweep_busy``, about 145 of every 1,667 cycles, with
  one copy for each group of about 250 registers hung on the band spines
  (RTL of e58b494).
- Tree. Register sinks over 200 um from their leaf buffer get a sibling
  ``sg13g2_buf_8`` of that buffer, and a leaf buffer whose sinks are all far
  is moved to them.
- Global route and ECO. Timing repair on the global routes runs outside an
  incremental routing session and is followed by a new global route. The
  ECO takes three rounds of setup, slew and hold repair, the third on the
  second round's extraction. A gate that the diode rounds leave over the
  antenna rule gets an ``sg13g2_buf_8`` beside it, and no repair may resize
  or move a cell on a clock-rule net.
- Sign-off configuration. A power window of 16 update periods in the
  workload's steady sweeps, and goals on power (at most 94.47 mW, 90% of
  release 1.1's 104.97 mW in the window, run power-1), setup (at least
  +0.15 ns) and hold (at least +0.05 ns). A planted release fault strips the
  clock rule from ``clock_spine_control1_net`` for ``clock_trunk``.
- Testbench. ``+test=deadtime`` and ``+test=deadtime_write`` check the gate
  commands against the model's deadtime rule, and the checks of
  doc/verification.rst for the mutant survivors were added.

Before and after
~~~~~~~~~~~~~~~~

Sign-off figures are at the worst mode and corner, power at the typical
corner in the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (rebuild-9)
     - 1.2 (rebuild-18)
   * - Power in the window
     - 104.97 mW (power-1)
     - 85.98 mW
   * - Setup
     - +0.334 ns
     - +0.294 ns
   * - Hold
     - +0.097 ns
     - +0.094 ns
   * - Register clock slew at the typical corner
     - 101 ps
     - 145 ps
   * - Worst data slew
     - within 0.8 ns
     - 0.761 ns
   * - Registers behind a clock gate
     - 3,008 of 9,470
     - 5,225 of 9,763
   * - Logic cells and placed cells
     - 62,433 and 85,014
     - 65,351 and 89,157
   * - Clock-rule nets, Metal4 and Metal5 at double width
     - 568
     - 641
   * - ECO rounds
     - two, 15 and 13 min
     - three, 49, 41 and 18 min

Views
~~~~~

``make handoff`` wrote the views into ``build/flow/handoff`` within the run,
each corner in OpenROAD sessions of its own. runs/handoff_manifest.txt is the
generated copy of their manifest with the full SHA-256 sums; the first 16
digits are given here. The views are not committed. doc/integration.rst
describes each view. The own check ``handoff_views`` read them back and
passed: 762 of 762 pins agree, and the timing models' port slacks are within
15 ps of flat timing (``apb_penable``, setup, slow corner), against a
tolerance of 30 ps.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``akita_cca.gds``
     - 103,258,886
     - ``4705e40d4c9d0f5e``
   * - ``akita_cca.lef``
     - 153,960
     - ``aec98a04f0a5f091``
   * - ``akita_cca.v``
     - 10,822,110
     - ``42a4058d609740e1``
   * - ``akita_cca_fast_1p32V_m40C.spef``
     - 97,369,773
     - ``8ce0bd1aeb1aa111``
   * - ``akita_cca_fast_1p32V_m40C_early.lib``
     - 638,282
     - ``1aa6e368ea216af2``
   * - ``akita_cca_fast_1p32V_m40C_late.lib``
     - 638,281
     - ``d4dbc7960c8651ba``
   * - ``akita_cca_figures.txt``
     - 6,426
     - ``701f5e4a4820cf8f``
   * - ``akita_cca_func_fast_1p32V_m40C.sdc``
     - 5,201
     - ``f1f45c7eb6a0d5dc``
   * - ``akita_cca_func_slow_1p08V_125C.sdc``
     - 5,202
     - ``ea8d8aaf598df87e``
   * - ``akita_cca_func_typ_1p20V_25C.sdc``
     - 5,199
     - ``976901bbfcce0958``
   * - ``akita_cca_pg.v``
     - 20,364,387
     - ``34a6104b848a4aff``
   * - ``akita_cca_pins.csv``
     - 58,513
     - ``47bbb88c4c037d6c``
   * - ``akita_cca_shift_fast_1p32V_m40C.sdc``
     - 5,186
     - ``76c6ad3959edaa5f``
   * - ``akita_cca_shift_slow_1p08V_125C.sdc``
     - 5,186
     - ``3e7ab32be2ec00cf``
   * - ``akita_cca_shift_typ_1p20V_25C.sdc``
     - 5,184
     - ``36d251319ac72e71``
   * - ``akita_cca_slow_1p08V_125C.spef``
     - 97,278,679
     - ``4c41f4ff8b7962bd``
   * - ``akita_cca_slow_1p08V_125C_early.lib``
     - 638,315
     - ``480f1c10c03feca6``
   * - ``akita_cca_slow_1p08V_125C_late.lib``
     - 638,314
     - ``39037fee9902ff52``
   * - ``akita_cca_typ_1p20V_25C.spef``
     - 97,296,116
     - ``ceb20a7d2fbc887b``
   * - ``akita_cca_typ_1p20V_25C_early.lib``
     - 638,313
     - ``6bb5c6e99ca47a14``
   * - ``akita_cca_typ_1p20V_25C_late.lib``
     - 638,312
     - ``f64a3444c619e4dd``

What sign-off leaves unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off prints a note wherever a check leaves something out. These are the
notes of rebuild-18, with what covers each item.

.. list-table::
   :header-rows: 1

   * - Check
     - Note
     - What covers it
   * - ``structure``
     - 35 inputs that are listed are not read
     - The configuration lists them (``apb_pprot`` and bits 63:32 of
       ``ref_data``), which the interface defines as ignored. Nothing else
       checks them.
   * - ``equiv``, ``rtl``
     - compared only with ``scan_en`` = 0, and the eight ``scan_out``
       outputs are not compared
     - The own ``scan_shift`` shifts every chain of the final netlist with
       ``scan_en`` = 1. Capture through the scan muxes is not checked.
   * - ``rtl``
     - not a full proof: 3 of 32,059 compare points (``u_loop.vlim_c7[16]``,
       ``u_recip.accumulator[15]``, ``u_recip.vlim[16]``) rest on 20,000
       random cycles
     - ``gatesim`` runs the bench on the synthesized and the final netlist.
       No proof covers these three points.
   * - ``electrical``
     - antenna diodes count as capacitance, not as fanout
     - Nothing.
   * - ``crossings``
     - the shift mode is not searched; an input that the SDC times against
       a clock is taken as synchronous unless a crossing names it; structure
       only, with Gray coding, pulse widths and the data's stability left to
       the bench
     - The bench runs APB traffic on its own clock with resets in mid-traffic
       (doc/verification.rst) at one clock ratio. Gray coding and pulse
       widths are checked by nothing.
   * - ``corners``
     - the kit's extraction rules are nominal only, and the slow and fast
       corners scale their capacitance by 1.12 and 0.88
     - Nothing. The flow's extraction uses the same scaling.
   * - ``coverage``
     - 7 points in constant functions, or in code that constants switch off,
       are not counted
     - Nothing. Constants keep these points from changing.
   * - ``constrained``
     - ``rst_apb_n`` and ``rst_core_n`` are timed by ``set_max_delay`` alone,
       with no port budget
     - The reset crossings are declared and pass ``crossings``.
       doc/integration.rst gives the chip the 7.5 ns bound to meet.
   * - ``routing``
     - the router's checker skips some ``LEF58_ENCLOSURE`` rules
     - ``drc`` runs the kit's deck on the GDS and passed.
   * - ``routing``
     - nets with a non-default rule are held to the LEF's spacing, not to
       the rule's
     - The own ``clock_trunk`` measures the rule's 0.42 um on every Metal4
       and Metal5 clock-rule segment and passed.
   * - ``power``
     - activity comes from a run without cell delays, so glitch power is
       left out, and is counted from 118,519 to 318,559 ns of the run
     - Nothing. The window is the configuration's.
   * - ``ir``
     - static, with ideal supplies at the 364 ``VDD`` and 378 ``VSS`` points
       of power.sources
     - Nothing at the block. The chip's grid and pads set the real drop.
   * - ``lvs``, ``drc``
     - the SRAM is a black box, not checked inside
     - The kit's SRAM layout is used as delivered. Nothing checks inside it.
   * - ``drc``
     - density is not checked
     - Nothing at the block. Density fill is left to the chip.
   * - ``mutants``
     - 17 mutants set aside by rule, without proof, and redrawn; each
       changes only a RAM's idle pins, unused reads, the order of words, or
       scan mode. One survivor: ``u_regs.carrier_write`` is never reset
     - Nothing beyond the rule. doc/verification.rst argues that the
       survivor cannot change an output. That is not a proof.
   * - ``goals``
     - the design's claimed sweep latency (142 cycles) is not judged
     - The run itself measures 142 cycles, within the limit of 145.
   * - ``faults`` (release run)
     - the project is over 3 GB, so the faults' copies lack 32 built files
       of over 1 MB
     - All seven faults were caught with the files that their copies held.

Release bars
~~~~~~~~~~~~

``signoff run --release`` ran once on rebuild-18's layout, in the run's
clone at commit 1b7a0a5, beside the run's own sign-off, from 18:30 to 18:57::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All seven planted faults were caught, ``clock_trunk_stripped_rule`` among
them, and the record check found rebuild-18's figures equal to
runs/signoff.csv.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run rebuild-18)
     - State
   * - Clock group balance (design review K3)
     - 49 tap and gate group means, 1.804 to 2.043 ns at the slow corner
       (``scripts/clock_groups.tcl`` on the final layout)
     - The tree is balanced on the placement estimate. The planned balance
       on global-route parasitics is not in. Setup and hold are met with
       the spread.
   * - SRAM clock nets
     - ``clock_trunk`` passes on 641 of 641 nets
     - The signal pass routes them around the held clock wires, and nothing
       keeps that route short. A long detour that an ECO repeater then
       breaks would fail ``clock_trunk``, as it did on the trial layout
       rebuild-13 (runs/rebuild_13_make_signoff.rst).
   * - Mutant survivors of the draws with seeds 2 and 3
     - three survivors
     - doc/verification.rst argues that none can change an output. That is
       not a proof.

Known defect of releases 1.0 and 1.1
------------------------------------

In releases 1.0 and 1.1 a switch can turn on less than ``PWM_DEADTIME``
cycles after its partner turned off, down to the same cycle, when a load
event changes a duty word or a ``carrier_sync`` restart moves the carrier.
Both releases set each switch straight from its threshold comparison, which
gives the deadtime only while the word and the triangle move smoothly. If
you integrate either release, the gate drivers must enforce the deadtime
themselves. Release 1.2 does not have the defect.

Release 1.1
-----------

Run rebuild-9, a clean ``make signoff`` of commit dffdf34, ended with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every one of the project's own checks passed on the same run
(``own: 0 failed``), ``clock_trunk`` among them. Setup (+0.334 ns) and hold
(+0.097 ns) are met in every mode and corner, with no slew, capacitance or
fanout miss, no DRC marker and no open net, and every clock net above the
leaf level runs on Metal4 and Metal5 at double width and spacing. Release
1.1 has the deadtime defect described above.

Release
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.1
   * - RTL
     - frozen at commit 26c7892, unchanged since 1.0
   * - Layout
     - run rebuild-9, ``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-9`` on a
       fresh clone of commit dffdf34 with an empty build folder and an
       empty HOME, without a restart
   * - Hand-off views
     - ``make handoff`` inside the same run
   * - Release commit
     - the commit that adds these notes; it differs from dffdf34 only in
       runs/, the documents and the README
   * - Release 1.0
     - commit 19e310e; check it out and run ``make signoff`` to build it
       again (not repeated for this release)
   * - Figures
     - runs/signoff.csv, runs/rebuild_09_make_signoff.rst

What changed against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Only the routing of the clock-rule nets, the ECO's handling of them, the way
the ECO finds report pins by name, the own clock checks and the documents
changed. The RTL, the constraints, the tree
and every stage before detailed routing have the same content as in 1.0,
apart from one unused setting taken out of the block's settings file.

- The clock-rule nets are routed first, in a pass of their own, with every
  other net held and the routing range set to Metal4 and Metal5, so that the
  router reaches each pin by a via stack and cannot use Metal2 or Metal3
  (trials trunk-1 and trunk-2). The same pass protects them with antenna
  diodes (33 in rebuild-9).
- The signals are then routed in a session of their own around the clock
  wires, which are held as fixed shapes grown by 0.21 um on Metal4 and
  Metal5, so that other nets keep the rule's 0.42 um from them.
- The ECO holds the clock-rule nets in the same way and routes only the nets
  of changed cells. In 1.0 it routed all 568 clock-rule nets again in every
  pass. No repair step may change a clock-rule net now, and the stage stops
  if one does.
- ``clock_trunk`` also measures the spacing of every Metal4 and Metal5
  clock-rule segment to the nearest shape of another net, and fails below
  the rule's 0.42 um (``tests/cases/clock_trunk/crowd_net.tcl`` shows it
  failing).
- The ECO finds a report's pin whether its name comes from a report or from
  the database, with the brackets of bus pins and flat instance names in
  either form. On the new layout the slew report listed an SRAM bus pin,
  and a repeater's load was a flop with a bracketed name, and the ECO had
  stopped on both (run trunk-3).
- ``scripts/clock_groups.tcl`` reports the clock group means on a routed
  layout's extraction (design review K3).

Before and after
~~~~~~~~~~~~~~~~

Sign-off figures are at the slow corner in the functional mode unless
marked. Clock figures are from ``scripts/clock_groups.tcl`` on each run's
final layout and slow extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (rebuild-6)
     - 1.1 (rebuild-9)
   * - Own ``clock_trunk``
     - FAIL, 324 segments off Metal4 and Metal5 (739 um of Metal2, 1,687 um
       of Metal3)
     - PASS, no segment off Metal4 and Metal5; closest other net 0.426 um away (Metal5)
   * - Setup
     - +0.281 ns
     - +0.334 ns
   * - Hold, fast corner
     - +0.096 ns
     - +0.097 ns
   * - Clock insertion of the core registers
     - 0.724 to 2.094 ns
     - 0.727 to 2.028 ns
   * - Spread of the tap and gate group means
     - 1.809 to 1.980 ns
     - 1.816 to 1.953 ns
   * - Clock skew at the ports
     - 0.136 ns
     - 0.109 ns
   * - ECO rounds 1 and 2
     - 22 min 20 s and 19 min 39 s
     - 14 min 43 s and 13 min 28 s
   * - Cells, placed and logic
     - 84,983 and 62,433
     - 85,014 and 62,433

Views
~~~~~

``make handoff`` wrote the views into ``build/flow/handoff`` within the run,
each corner in OpenROAD sessions of its own. Their manifest, with the full
SHA-256 sums, is runs/handoff_manifest.txt at the release commit 9adb119;
the first 16 digits are given here. The views are not committed. The own check
``handoff_views`` read them back and passed: 762 of 762 pins agree, and the
timing models' port slacks are within 20 ps of flat timing (``ref_valid``,
setup), against a tolerance of 30 ps.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16 digits)
   * - ``akita_cca.gds``
     - 98,053,948
     - ``6a88ca6d5dbe8f21``
   * - ``akita_cca.lef``
     - 153,960
     - ``29999d1a822ba7f1``
   * - ``akita_cca.v``
     - 10,301,399
     - ``00eb722d29ba3f9a``
   * - ``akita_cca_fast_1p32V_m40C.spef``
     - 91,994,699
     - ``b0a60d55088d446b``
   * - ``akita_cca_fast_1p32V_m40C_early.lib``
     - 638,285
     - ``16fd8cde691f56c4``
   * - ``akita_cca_fast_1p32V_m40C_late.lib``
     - 638,284
     - ``3e798676b0ba7afc``
   * - ``akita_cca_figures.txt``
     - 6,453
     - ``dd828a74d6103a1b``
   * - ``akita_cca_func_fast_1p32V_m40C.sdc``
     - 5,201
     - ``4c77b5c57182887d``
   * - ``akita_cca_func_slow_1p08V_125C.sdc``
     - 5,202
     - ``67e525996f7a7dd5``
   * - ``akita_cca_func_typ_1p20V_25C.sdc``
     - 5,199
     - ``fe19d15e35fb1ade``
   * - ``akita_cca_pg.v``
     - 19,827,269
     - ``110aa34d9115fd47``
   * - ``akita_cca_pins.csv``
     - 58,513
     - ``47bbb88c4c037d6c``
   * - ``akita_cca_shift_fast_1p32V_m40C.sdc``
     - 5,186
     - ``870821a91701fc29``
   * - ``akita_cca_shift_slow_1p08V_125C.sdc``
     - 5,186
     - ``0371da410074bb69``
   * - ``akita_cca_shift_typ_1p20V_25C.sdc``
     - 5,184
     - ``bb46933dad187241``
   * - ``akita_cca_slow_1p08V_125C.spef``
     - 91,908,807
     - ``1e673e28eeb15aed``
   * - ``akita_cca_slow_1p08V_125C_early.lib``
     - 638,300
     - ``b0dea35fffaf264c``
   * - ``akita_cca_slow_1p08V_125C_late.lib``
     - 638,299
     - ``89f34e8a1a1249b5``
   * - ``akita_cca_typ_1p20V_25C.spef``
     - 91,926,374
     - ``ca4337a88fc4ef56``
   * - ``akita_cca_typ_1p20V_25C_early.lib``
     - 638,296
     - ``ae399c334b336a2c``
   * - ``akita_cca_typ_1p20V_25C_late.lib``
     - 638,295
     - ``853f7d3b42c126de``

What sign-off leaves unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The notes of rebuild-9, with what covers each item, are in these notes at
the release commit 9adb119. They are the kinds listed for release 1.2, with
3 of 31,180 ``rtl`` compare points resting on random cycles.

Release bars
~~~~~~~~~~~~

``signoff run --release`` ran once on rebuild-9's layout, in the run's
clone at commit dffdf34, from 21:28 to 21:47::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught, and the record check found rebuild-9's
figures equal to runs/signoff.csv.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run rebuild-9)
     - State
   * - Clock group balance (design review K3)
     - tap and gate group means 1.816 to 1.953 ns on the routed layout
     - The tree is balanced on the placement estimate. The planned balance
       on global-route parasitics is not in, because this release left the
       tree stage unchanged. Setup and hold are met with the spread.
   * - A planted fault for ``clock_trunk``
     - none among the six release faults
     - The check passed, so a fault would have fitted it, but the
       configuration was not changed in that release. Its two bad inputs in
       ``tests/cases/clock_trunk`` show it failing.

Known weaknesses at release: each ECO round took 13 to 15 minutes, most of
it in extraction and timing. The spacing part of ``clock_trunk`` did not
measure the via metal of the clock-rule nets themselves, and its clock walk
took the four spines that carry diodes for leaf nets. The corrected check
measures both and passes on rebuild-9's layout with 568 of 568 nets (run
trunk-4).

Release 1.0
-----------

Release 1.0 was not signed off, although these notes said so, because its
own ``clock_trunk`` check failed on its run (324 segments) and a release
counts as signed off only when SIGNOFF PASS and every own check pass on one
run. Its run, rebuild-6, a clean ``make signoff`` of commit 966d0ad, ended
with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the release bars (``signoff run --release``) passed on the same layout.
Setup (+0.281 ns) and hold (+0.096 ns) are met in every mode and corner,
with no slew, capacitance or fanout miss, no DRC marker and no open net.
One of the project's own checks stays open; it is listed below.

Release
~~~~~~~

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
~~~~~

``make handoff`` wrote the views into ``build/flow/handoff``, each corner in
OpenROAD sessions of its own. Their manifest, with the full SHA-256 sums,
is runs/handoff_manifest.txt at the release commit 19e310e; the first 16
digits are given here. The views are not committed. doc/integration.rst describes each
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
~~~~~~~~~~~~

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
~~~~~~~~~~~~

``signoff run --release`` ran once on rebuild-6's layout, at commit
966d0ad, from 10:47 to 11:07::

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught, and the record check found rebuild-6's
figures equal to runs/signoff.csv.

Open items
~~~~~~~~~~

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
