Release notes
=============

Release 1.1 of ``akita_cca`` is **signed off**: run rebuild-9, a clean
``make signoff`` of commit dffdf34, ended with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every one of the project's own checks passed on the same run
(``own: 0 failed``), ``clock_trunk`` among them. Setup (+0.334 ns) and hold
(+0.097 ns) are met in every mode and corner, with no slew, capacitance or
fanout miss, no DRC marker and no open net, and every clock net above the
leaf level runs on Metal4 and Metal5 at double width and spacing.

Release 1.1 remains the signed-off release. The work on release 1.2 has
not cut a release, for the reasons given in the next section.

Known defect of releases 1.0 and 1.1
------------------------------------

In releases 1.0 and 1.1 a switch can turn on less than ``PWM_DEADTIME``
cycles after its partner turned off, down to the same cycle, when a load
event changes a duty word or a ``carrier_sync`` restart moves the carrier.
Both releases set each switch straight from its threshold comparison, which
gives the deadtime only while the word and the triangle move smoothly. If
you integrate either release, the gate drivers must enforce the deadtime
themselves. Main holds each switch off until its partner has
been off for the deadtime, by the rule of the specification's Gate commands
(RTL of 03a5ed5), and no release carries it yet.

Release 1.2 work
----------------

Release 1.2 is to take power out of the clock on release 1.1's outline,
floorplan, layers and grade, with the goals that the sign-off configuration
now carries: at most 94.47 mW in the power window (90% of release 1.1's
104.97 mW there, run power-1), setup at least +0.15 ns and hold at least
+0.05 ns in every mode and corner. The own ``power_breakdown`` chose the
lever: the loop datapath took 28.1 of the window's 104.7 mW with none of its
2,249 registers gated, although it works in about 145 of every 1,667
cycles. It now has a clock gate on ``sweep_busy`` (commit e58b494), hung on
the band spines in place of taps.

The release run rebuild-13, a clean ``make signoff SIGNOFF_ARGS=--record``
of commit 28ed014 (runs/rebuild_13_make_signoff.rst), ended with::

    SIGNOFF FAIL akita_cca (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

and ``own: 1 failed: clock_trunk``, so no release was cut from it. The
earlier candidate, trial g-6 of commit 505c6b5, had failed the register
clock slew at two pins (runs/gate_03_signoff_g6.rst); the far-sink siblings
of commit 18dfefb closed that on rebuild-13. Run rebuild-15, the layout of
main's RTL with the deadtime hold, passed sign-off and every own check with
the three goals met (runs/rebuild_15_make_signoff.rst). It is not a release
run, because it was restarted from the tree stage after the flow fix
cab8aba and signed off at a later commit. Run rebuild-16, the layout of
main's RTL of 03a5ed5 (the deadtime hold with the ``PWM_DEADTIME`` write
fix), ended with ``SIGNOFF FAIL akita_cca (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record`` and ``own: 0 failed``
(runs/rebuild_16_make_signoff.rst). It is not a release run either: its
first call stopped in the ECO, and it went on from the tree stage after the
flow fix 8e5da7f.

Run rebuild-17, one uninterrupted ``make signoff`` of a clean clone of
c080f09 (RTL of 03a5ed5, three ECO rounds), met every measured item and the
three goals (setup +0.294 ns, hold +0.094 ns, power 85.98 mW) with ``own: 0
failed``. Its verdict was SIGNOFF FAIL only on the three pending rows that it
closed (runs/rebuild_17_make_signoff.rst). The rows are removed, and the run
has not been repeated, so no release is cut from it yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - 1.1 (rebuild-9)
     - Candidate (g-6)
     - rebuild-13
     - rebuild-15
     - rebuild-16
   * - Power in the window
     - at most 94.47 mW
     - 104.97 mW
     - 82.90 mW
     - 82.85 mW
     - 85.00 mW
     - 85.98 mW
   * - Power over the whole workload
     - 
     - 92.80 mW
     - not measured
     - 70.53 mW (power-2)
     - not measured
     - not measured
   * - Clock network with the register clock pins (own ``power_breakdown``)
     - 
     - 75.6 mW
     - 58.5 mW
     - 58.5 mW
     - 61.3 mW
     - 61.8 mW
   * - Setup, every mode and corner
     - at least +0.15 ns
     - +0.334 ns
     - +0.233 ns
     - +0.303 ns
     - +0.230 ns
     - +0.106 ns
   * - Hold, every mode and corner
     - at least +0.05 ns
     - +0.097 ns
     - +0.076 ns
     - +0.099 ns
     - +0.095 ns
     - +0.093 ns
   * - Register clock slew at the typical corner
     - at most 150 ps
     - 101 ps
     - 272 ps at 2 pins
     - 117 ps
     - 85 ps
     - 146 ps
   * - Registers behind a clock gate
     - 
     - 3,008 of 9,470
     - 5,225 of 9,470
     - 5,225 of 9,470
     - 5,225 of 9,763
     - 5,225 of 9,763
   * - Delay cells and hold buffers
     - 
     - 55 and 555
     - 94 and 893
     - 94 and 881
     - 62 and 655
     - 71 and 725
   * - Clock-rule nets, Metal4 and Metal5 at double width
     - 
     - 568 nets, 49,041 and 47,821 um (trunk-4)
     - not measured
     - 632 nets, 56,535 and 53,465 um
     - 644 nets, 60,988 and 52,724 um
     - 641 nets, 61,620 and 58,658 um
   * - Antenna rule (sign-off)
     - every net
     - pass
     - pass
     - 1 net over
     - pass
     - pass
   * - Own ``clock_trunk``
     - pass
     - pass (trunk-4)
     - not run
     - fail on ``clock_sram2_net``
     - pass
     - pass (641 nets)

rebuild-13's antenna miss, ``mem_rdata[146]`` at a Metal2 ratio of 270.59
after three diode rounds, is closed by the ECO's antenna buffer
(``flow/lib/eco_antenna.tcl``), which ran in the ECOs of rebuild-15 and
rebuild-16. Its
``clock_trunk`` miss came from an ECO slew repeater on ``clock_sram2_net``,
the leaf net from an SRAM clock buffer to two SRAM clock pins, which the
signal pass had routed in 1,887 um around the held clock wires. On
rebuild-15 the four SRAM clock nets took 456 to 471 um and no repeater went
on a clock net; on rebuild-16 the ECO's four repeaters went on signal nets.

What is open:

- A release run of main: one uninterrupted ``make signoff`` of one commit,
  then ``signoff run --release``, the hand-off views and this section's
  checksums. On rebuild-15's layout ``signoff run --release`` passed (30
  passed, seven of seven planted faults caught); it was not run on
  rebuild-16's.
- The SRAM clock nets are still routed by the signal pass around the held
  clock wires, and the repeater step still leaves only clock-rule nets
  alone, so a layout can again meet rebuild-13's detour. Moving the SRAM
  clock buffers to their pins (trial sram-1) was judged worse at global
  route (setup -0.388 ns, fast hold -0.103 ns after antenna repair, against
  -0.013 and -0.003 ns) and not taken (runs/sram_01_buffer_at_pins.rst).
- The clock group balance on global-route parasitics (design review K3) is
  still not in.
- The configuration plants a release fault for ``clock_trunk``
  (``clock_trunk_stripped_rule``: ``tests/cases/clock_trunk/strip_rule.tcl``
  takes the rule off ``clock_spine_control1_net``). Run by hand with the
  configuration's build and command on rebuild-13's final layout, the check
  printed the fault's line, ``clock_spine_control1_net is above the leaf
  level but carries no rule``, and ``signoff run --release`` caught it on
  rebuild-15's layout.
- The ECO rounds took 35 and 36 minutes on rebuild-16 (29 and 19 on
  rebuild-15, 42 and 50 on rebuild-13).

Release 1.1
-----------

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
each corner in OpenROAD sessions of its own. runs/handoff_manifest.txt is the
generated copy of their manifest with the full SHA-256 sums; the first 16
digits are given here. The views are not committed. The own check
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

Sign-off prints a note wherever a check leaves something out. These are the
notes of rebuild-9, with what covers each item.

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
     - not a full proof: 3 of 31,180 compare points (``u_loop.vlim_c7[16]``,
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
       left out
     - Nothing.
   * - ``ir``
     - static, with ideal supplies at the feed points of power.sources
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
       scan mode
     - Nothing beyond the rule.
   * - ``goals``
     - the design's claimed sweep latency (142 cycles) is not judged
     - The run itself measures 142 cycles, within the limit of 145.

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
     - The check passes now, so a fault would fit it, but the configuration
       was not changed in this release. Its two bad inputs in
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
