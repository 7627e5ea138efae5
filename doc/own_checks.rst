Own sign-off checks
===================

The ``signoff`` command measures timing, layout, power and the testbench of
``akita_cca``. The scripts in ``scripts/own/`` measure the targets that it does
not: the clock trunk layers, the clock tree slew, the scan chains, unknown
control outputs after reset, the floorplan figures and TopMetal2. ``make
signoff`` runs them on the final design after the command. Each script prints
its progress and ends with one ``PASS`` or ``FAIL`` line, and it exits non-zero
on a failure. A missing input file, tool, report section or object is a
failure, never a pass.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Fails when
   * - ``clock_trunk.tcl``
     - routed database, func SDC, Liberty
     - the clock nets above the leaf level differ from the nets that carry
       the clock rule, such a net has wire off Metal4 and Metal5, or Metal4
       or Metal5 wire narrower than twice the layer width, more than 2 um
       from a pin, or any Metal4 or Metal5 wire, patch or via pad of it is
       closer to another net than the clock rule's spacing
   * - ``clock_slew.tcl``
     - routed database, SDC of one mode, Liberty of one corner, SPEF or RC rules
     - any clock tree pin has a slew above 0.4 ns, a register clock pin has a
       slew above 150 ps at the typical corner, or a register or macro clock
       pin is not reached from a clock port
   * - ``scan_shift.py``
     - final netlist, Liberty
     - a chain does not run from ``scan_in[i]`` to ``scan_out[i]``, is on the
       wrong clock, or does not deliver every shifted bit after exactly its
       length in clocks
   * - ``four_state.py``
     - final netlist or RTL, cell and macro models
     - a control output is X or Z after both resets are released
   * - ``floorplan_figures.tcl``
     - final and floorplan databases, func SDC, Liberty and SPEF or RC rules
       per corner
     - utilization is outside the given tolerance, the floorplan database is
       not the scan-inserted netlist on the final core, or the die is not
       1.4:1, long side east-west, within 1%
   * - ``topmetal2.py``
     - GDS
     - the block draws any TopMetal2
   * - ``handoff_views.py``
     - hand-off folder, final netlist, SPEF, Liberty and SDC per corner
     - a view is missing or disagrees with the manifest, a LEF pin differs
       from the GDS or the pin table in name, layer or place, a netlist does
       not read or link, or a port slack of the timing models differs from
       flat timing by more than 30 ps

The Tcl scripts run in ``openroad`` and take ``key=value`` arguments. A key
that takes several files (``lib``, ``corner``, ``parasitics``) is repeated.
The Python scripts take ordinary options (``--help`` lists them). The Tcl
scripts start ``openroad`` themselves, so you run them directly from the
repository root.

Clock trunk
-----------

``clock_trunk.tcl`` walks each clock from its port through every cell whose
output carries the clock in STA (buffers, inverters, clock gates, delay
cells). A net is above the leaf level when it drives at least one such cell,
whatever else it drives, so a spine that also carries antenna diodes, a
register or an SRAM clock pin stays in the set. The log names each net above
the leaf level that has such other loads. A net that drives none of them is a
leaf net.

The walk's set is then compared with the nets that carry the non-default rule
``clock_trunk`` in the database. Both sets are kept as database nets, because
STA names some gated clock nets by a hierarchical alias
(``u_pwm.g_group[0].u_group.shadow_clk``) that the flat database does not
hold. The log gives both counts, and every net that is in one set and not the
other fails with its own line:

.. code-block:: text

   clock_trunk: net set clock_spine_control1_net is above the leaf level but carries no rule

Every net of either set is measured. For each net the script decodes the
routed wire and prints its length by layer and width, with totals by layer
and width. A wire segment is allowed off Metal4 and Metal5, or narrower than
twice the technology LEF's ``WIDTH`` of the layer (0.4 um on Metal4 and
Metal5), only if it lies entirely within 2 um of one of the net's pins. This
stub allowance covers the pin access from Metal1 and the clock port, and it
applies to the layer and width rules only.

The spacing check measures every Metal4 and Metal5 shape of those nets to the
nearest shape of another net on the same layer, edge to edge, against the
rule's spacing (0.42 um on both layers). The shapes of a trunk net are its
wire segments, the router's patches (DEF ``RECT``) and the metal of its own
vias. A via pad that lies within 2 um of a pin belongs to the via stack down
to that pin and is counted apart as a ``pin via``. Such a pad is
minimum-width metal that cannot carry the double width, but it gets no
spacing allowance. The signal route holds the clock-rule nets' via metal
grown by the rule's extra spacing, as it holds their wire, so the pads keep
the rule (see the table below). A pad that crowds another net below
0.42 um therefore fails like any wire. Relief down to the kit's minimum metal
spacing (rule Mn.b, 0.21 um) would be DRC-clean but would hide a router
change that stopped keeping the clock rule's spacing at the pins.

The other shapes are the wires, router patches and via metal of other nets,
the special wires and their vias (straps and the grid's DRC fill), block pins
and obstructions, and the pins and obstructions of instances (the SRAM supply
pins and ``OBS`` on Metal4). The check also fails if the rule is missing or
keeps less than twice the layer's LEF spacing, or if no shape was read on a
layer.

Only shapes within 2 um are compared, so a shape with nothing nearer is
listed as ``over 2.0``. After the spacing of every shape and a table by layer
and kind of shape (wire, patch, via, pin via), each violation gets its own
line, placed on the edge that faces the other shape:

.. code-block:: text

   clock_trunk: spacing clknet_0_clock_tap_control1_1 Metal4 pin via 0.300 um to crowd_via at (437.28, 217.71)

A run on the whole block takes about half a minute. On rebuild-9's final
layout the walk and the rule give the same 568 nets, four of them spines
with antenna diodes, and no shape is below the rule:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire
     - Patch
     - Via
     - Pin via
   * - Metal4
     - 0.435 um
     - 0.490 um
     - 0.495 um
     - 0.495 um
   * - Metal5
     - 0.426 um
     - 0.540 um
     - 0.540 um
     - 0.539 um

Up to rebuild-9 the walk called a net a leaf net as soon as one of its loads
passed no clock on. It found 564 nets, and the four spines that carry the 33
antenna diodes of the clock routing pass were neither measured nor compared.
Via metal of the trunk nets was not measured either. On rebuild-6's final
layout, before the clock pass, five Metal4 ``TAPER`` patches at via stacks
down to cell pins failed at 0.302 to 0.328 um.

.. code-block:: sh

   scripts/own/clock_trunk.tcl db=FINAL.odb sdc=constraints/akita_cca_func.sdc \
       lib=build/flow/grade/lib/sg13g2_stdcell_typ_1p20V_25C.lib

If every trunk segment reads 0.2 um, check the form of the clock rule first.
OpenROAD reads ``create_ndr -width {Metal4:0.4 Metal5:0.4}`` as a layer range,
warns ``ODB-1009 Invalid input in create_ndr cmd`` and keeps the default
width. The form ``-width {Metal4:Metal5 0.4}`` gives 0.4 um wires.

Clock slew
----------

``clock_slew.tcl`` walks each clock from its port as ``clock_trunk.tcl`` does
and reads the slew of every load pin it meets, and of every output that passes
the clock on, from STA with propagated clocks and the parasitics of the routed
layout. The slew of a pin is the larger of its rise and fall slews. Each pin
falls in one class.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
   * - buffer and inverter pins
     - input and clock output of every buffer and inverter in the tree
   * - clock gate and mux pins
     - input and clock output of every other cell that passes the clock on,
       such as the latch ``CLK`` and ``GCLK`` pins of ``sg13g2_slgcp_1``
   * - register clock pins
     - standard cell pins that the Liberty marks as a register clock
       (``is_register_clock`` in STA), the flop ``CLK`` pins
   * - macro clock pins
     - register clock pins of a macro, the SRAM ``A_CLK`` pins
   * - other loads
     - any other pin on a clock net, such as the antenna diodes
       (``sg13g2_antennanp``) that antenna repair places on trunk nets

Every pin of every class is held to 0.4 ns at each mode and corner. At a corner
whose name begins with ``typ`` the register clock pins are also held to 150 ps,
the limit that sign-off's clocks check applies, since the tree must meet both.
The script then counts every register clock pin in the design and fails if the
walk did not reach one of them, so a clock that STA stops is never a silent
skip. It prints each pin over a limit, a table with the worst pin of each
class, and the verdict.

One run covers one mode and one corner, so ``make signoff`` runs it six times.
Give a SPEF, or OpenRCX rules and let the script extract. ``make signoff``
gives the final stage's SPEF of each corner (``6_final_slow.spef``,
``6_final_typ.spef`` and ``6_final_fast.spef``), extracted as the flow
document describes.

.. code-block:: sh

   for mode in func shift; do
     for corner in slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast; do
       scripts/own/clock_slew.tcl db=build/flow/6_final.odb sdc=constraints/akita_cca_$mode.sdc \
           lib=build/flow/grade/lib/sg13g2_stdcell_${corner%:*}.lib \
           lib=build/flow/grade/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_${corner%:*}.lib \
           parasitics=build/flow/6_final_${corner#*:}.spef mode=$mode corner=${corner%:*}
     done
   done

Note that the SRAM views of the fast corner are named ``fast_1p32V_m55C``.

An earlier version counted every load without a clock output as a register
clock pin. On final-1 that class held the 36 antenna diodes on the trunk and
spine nets besides the 9,478 flop and SRAM clock pins, and the script reported
register clock pins at 0.319 ns typical. That pin was ``ANTENNA_2/A`` on
``clock_spine_corridor_net``. Sign-off's clocks check read 99 ps over 9,470
register clock pins on the same layout. The flops themselves read 0.1018 ns
typical in the script, worst at ``u_loop.staging[0][7]$_DFFE_PP_/CLK``, the
pin that sign-off names. The remaining 3 ps come from the parasitics, because
the script reads the flow's ``6_final_typ.spef`` while sign-off extracts its
own. The classes above replace that rule.

Scan shift
----------

``scan_shift.py`` finds the chains in the netlist itself. It follows
``scan_in[i]`` through buffers and inverters to a scan flop's ``SCD`` (or
``SI``) pin, then from that flop's ``Q`` or ``Q_N`` to the next, until it
reaches ``scan_out[i]``. It traces each flop's clock pin back through buffers,
inverters and clock gates to a clock port, and the chain must match the clock
given for it (``clk_core`` for chains 0 to 6, ``clk_apb`` for chain 7).

It then simulates shift mode in Icarus with the inputs given by ``--set``
held and every other input at 0. For each clock in turn, only that clock
toggles at the 40 ns shift period, and each of its chains gets a random
pattern of its length plus 64 bits. Every bit must appear at ``scan_out[i]``
exactly as many clocks later as the chain has flops, inverted if the chain
inverts.

The cell models are written at run time by ``yosys read_liberty`` from the
kit's Liberty, because their flops use non-blocking assignments and so keep
their bits behind a zero-delay clock tree. Yosys cannot model a statetable, so
``scripts/own/cell_models.v`` holds hand models of ``sg13g2_slgcp_1`` and
``sg13g2_lgcp_1``, written from the Liberty's statetable and state function.
The SRAMs are passed with ``--model``.

.. code-block:: sh

   scripts/own/scan_shift.py FINAL.v --top akita_cca \
       --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
       --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
       --model $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       --clocks clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_core,clk_apb \
       --set test_mode=1 --set scan_en=1 --set rst_core_n=1 --set rst_apb_n=1 \
       --work build/own/scan_shift

Four-state simulation
---------------------

``four_state.py`` simulates the netlist or the RTL in Icarus with the kit's
own cell models, whose primitives propagate X. All inputs are 0, ``clk_core``
runs at 7.5 ns and ``clk_apb`` at 20 ns, and both resets are asserted from
time 0. ``rst_core_n`` is released after four ``clk_apb`` periods and
``rst_apb_n`` 3.1 ns later, so the releases fall at different phases of the
clocks. From eight ``clk_apb`` periods after the last release, every bit of
``smp_ready``, ``ref_ready``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``,
``gate_cmd`` and ``hall_out_valid`` is sampled at each falling edge of
``clk_core`` for 20 more ``clk_apb`` periods, and any X or Z fails. Files
ending in ``.v`` are read as netlists, other files as SystemVerilog.

.. code-block:: sh

   cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
   sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
   scripts/own/four_state.py FINAL.v --top akita_cca \
       --liberty $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
       --liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
       --model $cells/verilog/sg13g2_stdcell.v --model $cells/verilog/sg13g2_udp.v \
       --model $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
       --model $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v --work build/own/four_state

For the RTL, pass the files of ``design.json`` in their order in place of the
netlist. Icarus 13 does not compile the RTL yet (112 errors in
``rtl/cca_pwm_group.sv``, the first ``A reference to a net or variable (`i')
is not allowed in a constant expression`` at line 165), so the RTL run fails
and only the netlist is checked.

Floorplan figures
-----------------

``floorplan_figures.tcl`` measures utilization as the specification defines
it: the standard cells after scan insertion plus the macros, over the core. It
reads them from the floorplan database (``scan_db``), which holds the
scan-inserted netlist before the clock tree and any repair buffer, and fails
if that database still holds a flop without scan or has a core other than the
final database's. Fill, decap and tap cells (LEF classes ``CORE SPACER``,
``CORE WELLTAP`` and ``ENDCAP``) are excluded. The utilization target and its
tolerance are arguments, so the script holds the design to the figures of the
flow settings (0.52 and 0.03). The utilization of the final layout, with the
tree, repair and hold buffers, is printed beside it and not judged. The die
must be 1.4:1 with the long side east-west, within 1%.

It loads every corner as an STA scene and prints the insertion delay (smallest
and largest propagated clock arrival at the register clock pins) and the skew of
each clock at each corner. These figures are information and never fail the
check.

.. code-block:: sh

   grade=build/flow/grade/lib
   scripts/own/floorplan_figures.tcl db=FINAL.odb scan_db=build/flow/2_floorplan.odb sdc=constraints/akita_cca_func.sdc \
       utilization=0.52 tolerance=0.03 \
       corner=slow_1p08V_125C:$grade/sg13g2_stdcell_slow_1p08V_125C.lib,$grade/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
       corner=typ_1p20V_25C:$grade/sg13g2_stdcell_typ_1p20V_25C.lib,$grade/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
       corner=fast_1p32V_m40C:$grade/sg13g2_stdcell_fast_1p32V_m40C.lib,$grade/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
       parasitics=slow_1p08V_125C:build/flow/6_final_slow.spef \
       parasitics=typ_1p20V_25C:build/flow/6_final_typ.spef \
       parasitics=fast_1p32V_m40C:build/flow/6_final_fast.spef

TopMetal2
---------

``topmetal2.py`` reads the GDS with KLayout's Python module and takes the
TopMetal2 drawing layer (134/0) from the kit's layer map. The block fails on
any TopMetal2 shape. Whenever TopMetal2 is present, the script also measures
the kit's TM2.bR rule: 5 um between TopMetal2 lines where one of them is wider
than 5 um and they run side by side for more than 50 um. The parts wider than
5 um are found by shrinking the layer by 2.5 um and growing it back. Spaces
below 5 um with a projection above 50 um are then kept where they touch such a
part.

.. code-block:: sh

   $PYTHON_EXE scripts/own/topmetal2.py FINAL.gds

Hand-off views
--------------

``handoff_views.py`` reads the views of ``make handoff`` as an integrating
level would. It compares every LEF pin with the GDS pin shapes and labels and
with the pin-order table, reads both netlists into Yosys and links them in
OpenSTA, and times a wrapper that holds the block as its LEF and Liberty
model against the hand-off SDC at each corner. Each port slack of the wrapper
must agree with the block's flat timing (final netlist, SPEF, graded Liberty
and the same SDC) within 30 ps, which is 0.4% of the core clock period and
covers the single-slew input checks of the models. On the views of final-1
the worst difference was 21 ps (``smp_valid``, setup at the slow corner),
and ``tests/cases/handoff_views/move_pin.py``, which moves ``gate_cmd[17]``
one track in the LEF, makes it fail with ``FAIL, 2 problems``.

Bad inputs
----------

Each script is shown to fail on a bad input. The bad inputs are not committed.
A script under ``tests/cases/<check>/`` makes each one at run time from the
final layout, so you can repeat a case on any build. The Tcl scripts take
``key=value`` arguments like the checks, and the Python scripts take the good
file and the file to write.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bad input
   * - ``clock_trunk``
     - ``clock_trunk/narrow_net.tcl``
     - a copy of the database with one trunk net (``net=``) written again at
       the default width and without its clock rule
   * - ``clock_trunk``
     - ``clock_trunk/crowd_net.tcl``
     - a copy of the database with a new net ``crowd_net``, a 10 um wire at
       the default width laid 0.30 um from the middle of the longest Metal4
       or Metal5 segment of one trunk net (``net=``). With
       ``net=clock_spine_control1_net``, a spine with 25 antenna diodes, it
       shows that such a spine is measured.
   * - ``clock_trunk``
     - ``clock_trunk/strip_rule.tcl``
     - a copy of the database with the clock rule taken off one net
       (``net=``) and its wire left as routed
   * - ``clock_trunk``
     - ``clock_trunk/crowd_via.tcl``
     - a copy of the database with a new net ``crowd_via``, a 1 um wire at
       the default width laid 0.30 um from a pin via pad of one trunk net
       (``net=``) on Metal4 (``layer=``), placed at least 0.42 um from that
       net's wire and patches so that only via metal is crowded
   * - ``clock_slew``
     - ``clock_slew/weaken_buffer.tcl``
     - a copy of the database with one clock buffer (``inst=``) changed to
       ``sg13g2_buf_1`` (or ``master=``)
   * - ``scan_shift``
     - ``scan_shift/tie_scan_enable.py``
     - a copy of the netlist with ``SCE`` of the first flop of chain 3
       (``--chain``) tied to ``1'b0``
   * - ``four_state``
     - ``four_state/drop_reset.py``
     - a copy of the netlist in which the flop behind ``gate_cmd[0]``
       (``--port``) has ``RESET_B`` tied high and ``D`` fed from its own ``Q``
   * - ``floorplan_figures``
     - ``floorplan_figures/turn_die.tcl``
     - a copy of the database with the die's width and height swapped
   * - ``topmetal2``
     - ``topmetal2/add_straps.py``
     - a copy of the GDS with two TopMetal2 straps, 10 um wide, 4 um apart and
       200 um long, at (100, 100) um (``--at``)

For example, the clock slew case is made and checked like this:

.. code-block:: sh

   tests/cases/clock_slew/weaken_buffer.tcl db=build/flow/6_final.odb inst=clock_root out=build/own/weak_clock.odb
   scripts/own/clock_slew.tcl db=build/own/weak_clock.odb sdc=constraints/akita_cca_func.sdc \
       lib=build/flow/grade/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
       lib=build/flow/grade/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
       parasitics=build/flow/6_final_fast.spef mode=func corner=fast_1p32V_m40C

``signoff/akita_cca.toml`` lists six of the cases as faults with
``release = true``, so ``signoff run --release`` plants each one in a copy of
the build and expects the check to pass on the clean copy and fail on the
damaged one. The faults edit ``build/flow/6_final.*`` in that copy, which is
the final stage of ``make signoff`` in its default build folder. A fault
only fits a check that passes on the real layout. ``clock_trunk`` failed up
to rebuild-6 and has no fault yet, although it passes from rebuild-9 on. The first ``clock_slew`` fault weakened ``clock_root``
at the fast corner; once the trunk was repeated the root drove two short
loads, the check passed on the weakened copy and the release run of
rebuild-2 reported the fault as not caught. The fault now weakens
``clock_trunk_repeater1``, which drives 0.2 pF, and the check fails on it at
the slow corner with 5 clock tree pins above 0.4 ns (seen on rebuild-2's
final database).

.. list-table::
   :header-rows: 1

   * - Fault
     - Case and check
     - Line it prints
   * - ``clock_slew_weak_repeater``
     - ``clock_trunk_repeater1`` as ``sg13g2_buf_1``, func mode, slow corner
     - ``clock_slew: FAIL func slow_1p08V_125C``
   * - ``scan_shift_tied_enable``
     - chain 3
     - ``scan_shift: FAIL, 1 of 8 chains did not shift``
   * - ``four_state_dropped_reset``
     - ``gate_cmd[0]``
     - ``were unknown after reset``
   * - ``floorplan_figures_turned_die``
     - die swapped
     - ``not 1.4 with the long side east-west``
   * - ``topmetal2_straps``
     - two straps
     - ``TopMetal2 shapes in a block that must draw none, 1 TM2.bR violations``
   * - ``handoff_views_moved_pin``
     - ``gate_cmd[17]`` moved one track in the LEF
     - ``handoff_views: FAIL pin gate_cmd[17] on Metal3 is at``

Runs on final-1
---------------

All six scripts ran through ``scripts/own/run_all.sh`` on final-1, the final
layout of run eco-1 (see runs/), with its netlist, SPEF and GDS. Each case of
the previous section was then made from final-1 and checked once.

.. list-table::
   :header-rows: 1

   * - Script
     - Result on final-1
     - Result on the bad input
   * - ``clock_trunk.tcl``
     - FAIL. 556 nets above the leaf level carry 37,394 um of Metal4 and
       36,275 um of Metal5 at 0.4 um, and 2,069 um of Metal2 and 5,200 um of
       Metal3 at 0.2 um. ``FAIL, 1003 segments off Metal4 and Metal5 or below
       double width, beyond 2.0 um of a pin``
     - ``clknet_0_clock_tap_pwm_1`` (505.74 um, clean on final-1) now reads
       190.68 um of Metal4 and 315.06 um of Metal5 at 0.200 um, with 17
       lines such as ``violation clknet_0_clock_tap_pwm_1: Metal5 0.200 um
       wide at (1941.50, 356.06)``. ``FAIL, 1020 segments off Metal4 and
       Metal5 or below double width, beyond 2.0 um of a pin``
   * - ``clock_slew.tcl``
     - FAIL at the slow and typical corners in both modes, PASS at the fast
       corner (see below). ``FAIL func slow_1p08V_125C, 4 clock tree pins
       above 0.4 ns``
     - ``clock_root`` as ``sg13g2_buf_1``, func mode, fast corner:
       ``over clock_gate_driver1/A 1.0123 ns`` and 8 more pins,
       ``FAIL func fast_1p32V_m40C, 9 clock tree pins above 0.4 ns``
   * - ``scan_shift.py``
     - PASS, 1,339 or 1,340 flops on each of chains 0 to 6 and 96 on chain 7,
       65 of 65 bits on each. ``PASS, 8 chains shift on their clocks``
     - ``chain 3 on clk_core: 0 of 65 bits arrived after 1339 clocks``,
       ``FAIL, 1 of 8 chains did not shift``
   * - ``four_state.py``
     - PASS, 0 unknown samples
     - ``gate_cmd`` bit 0 is ``x`` from the first checked sample,
       ``FAIL, 53 samples of smp_ready, ref_ready, apb_pready, apb_pslverr,
       apb_irq, gate_cmd, hall_out_valid were unknown after reset``
   * - ``floorplan_figures.tcl``
     - PASS. Utilization 0.5192 of the scan-inserted netlist (1,088,883 um2
       of cells with 9,470 scan flops and 403,913 um2 of SRAM over
       2,875,055 um2 of core), 0.6060 on the final layout (not judged), die
       2,042.88 x 1,459.08 um (ratio 1.4001)
     - ``die 1459.08 x 2042.88 um``, ``outline ratio 0.7142, not 1.4 with the
       long side east-west``, ``FAIL, 1 problem``
   * - ``topmetal2.py``
     - PASS, no TopMetal2
     - ``2 wide parts, 1 violations``, ``space 4.00 um``, ``FAIL, 2 TopMetal2
       shapes in a block that must draw none, 1 TM2.bR violations``

The clock slew on final-1, in ns, is the same in the func and shift modes.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Slow
     - Typical
     - Fast
   * - buffer and inverter pins
     - 3,846
     - 0.5424
     - 0.4749
     - 0.3995
   * - clock gate and mux pins
     - 34
     - 0.1950
     - 0.1196
     - 0.0696
   * - register clock pins
     - 9,470
     - 0.1575
     - 0.1018
     - 0.0653
   * - macro clock pins
     - 8
     - 0.1639
     - 0.1099
     - 0.0714
   * - other loads (36 antenna diodes)
     - 36
     - 0.3896
     - 0.3188
     - 0.2408

The walk reached 9,478 of 9,478 register and macro clock pins. The four pins
over 0.4 ns are the trunk loads ``clock_gate_driver1/A``,
``clock_gate_driver0/A``, ``clock_spine_pwm/A`` and
``clock_spine_corridor/A``, at 0.5424, 0.5377, 0.5294 and 0.5070 ns slow and
0.4749, 0.4702, 0.4624 and 0.4410 ns typical. The fast corner passes with
0.5 ps to spare at ``clock_gate_driver1/A``. The register clock pins meet the
150 ps typical limit. With ``clkbuf_3_4__f_clock_tap_pwm_3`` changed to
``sg13g2_buf_2``, the typical run printed ``register over 150 ps
u_loop.staging[0][7]$_DFFE_PP_/CLK 0.3519 ns`` and ``FAIL func
typ_1p20V_25C, 4 clock tree pins above 0.4 ns, 2 register clock pins above
150 ps``.

``floorplan_figures.tcl`` also read these insertion delays and skews on
final-1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, ns
     - Skew, ns
   * - ``clk_core``
     - slow
     - 0.7800 to 2.1155
     - 1.3226
   * - ``clk_core``
     - typical
     - 0.5263 to 1.4684
     - 0.9361
   * - ``clk_core``
     - fast
     - 0.3588 to 1.0531
     - 0.6916
   * - ``clk_apb``
     - slow
     - 0.4244 to 0.5488
     - 0.1245
   * - ``clk_apb``
     - typical
     - 0.2576 to 0.3476
     - 0.0878
   * - ``clk_apb``
     - fast
     - 0.1749 to 0.2241
     - 0.0492

Given the synthesized database as ``scan_db``, whose flops have no scan twin
and whose core is empty, ``floorplan_figures.tcl`` printed ``the scan
database holds 0 scan flops and 9470 plain ones, so it is not the
scan-inserted netlist``, ``the scan database's core 0 0 0 0 differs from the
final one``, ``utilization inf outside 0.52 +/- 0.03`` and ``FAIL, 3
problems``.

Power breakdown
---------------

Sign-off gives one power figure for the workload, with clock, sequential and
combinational totals. ``power_breakdown.tcl`` splits that figure so that you
can see where a change would save power. It loads a database, the typical
Liberty, the functional SDC, the parasitics and an activity file in
sign-off's format (``activity/activity.tcl`` of a power run), computes every
cell's power with OpenSTA and sums it into these groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
   * - clock tree above the leaf level
     - clock cells whose output net drives at least one cell that passes the
       clock on (root, trunk, spines, gate drivers, the tree builder's inner
       buffers)
   * - clock leaf nets, tap and gate buffers
     - clock cells whose output net drives only register and SRAM clock pins
       and diodes, and every ``clock_tap_*`` and ``clock_gate_buffer*``
   * - clock balance delay cells
     - ``*_delay*`` cells in the clock tree
   * - clock gates
     - ``sg13g2_slgcp_1``
   * - registers
     - flops, with internal power split into a clock pin part and a data part
   * - SRAMs
     - the eight macros
   * - hold buffers
     - ``hold*``
   * - repair and port buffers
     - ``place*``, ``fanout*``, ``load_slew*``, ``max_cap*``, ``max_length*``,
       ``wire*``, ``rebuffer*``, ``split*``, ``input*``, ``output*`` and the
       ECO's ``eco_*_repeater_*``
   * - other logic
     - the rest, including tie cells

A cell whose name fits no group fails the run. Wire switching power is charged
to the driving cell, so a clock wire above the leaf level counts in the first
group. The clock pin part of a register is its internal power computed a
second time with every other pin at zero toggle rate and its duty kept.

The same sums are given by unit. Registers, clock gates, SRAMs and tie cells
carry their unit in their names. A clock cell belongs to a unit when every
register it clocks is in that unit, and to ``clock (common)`` otherwise.
Logic and buffer cells take the unit of the nearest registers in their fan-out
cone, by majority where several are equally near, or of the nearest registers
in their fan-in cone when the fan-out reaches only ports.

The report also counts registers by unit: those behind a clock gate, and the
ungated ones that hold, meaning their Q toggles in under 10% of their clock
cycles. A holding register that reads its own Q within three logic levels
before D is counted as reloading itself (an enable flop or a counter bit),
and the synthesized enable flops are counted by name for comparison. The
clock pin power of the holding registers is the most that gating them could
save. The first 20 holding registers of each unit are listed by name.

Run it from the root of the project whose layout you measure, because the SDC
reads the grade files from ``build/flow/grade``. On a routed layout give the
power run's SPEF and report:

.. code-block:: sh

   scripts/own/power_breakdown.tcl db=build/flow/6_final.odb \
       lib=/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
       lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
       sdc=constraints/akita_cca_func.sdc spef=RUN/parasitics/typ_1p20V_25C.spef \
       activity=RUN/activity/activity.tcl signoff=RUN/report.json out=build/own/power_breakdown.txt

The whole report goes to ``out``, with the per-cell tables beside it in
``*_tables/``, and a summary is printed. The check fails when:

- the total differs from sign-off's ``power_mw`` by more than 1%,
- any clock pin (a register's or clock gate's ``CLK``, an SRAM's ``A_CLK``,
  a clock buffer's input) is not named in the activity file, in which case
  it refuses to report and names the first ten,
- more than 5% of all pins are not named in the activity file,
- a file is missing, an argument is not understood, a cell fits no group, or
  a step stops.

Use the same standard-cell Liberty as sign-off's power check, which reads the
OpenROAD-flow-scripts platform copy (revision 0.1.3). With the kit's own
revision 0.1.4 the same run gave 106.136 mW against sign-off's 104.968 mW,
1.1% high, almost all of it switching power, and the check failed.

Before routing, give ``estimate=placement`` or ``estimate=global_route``
instead of ``spef`` and ``signoff``. The script then estimates wires with the
flow's own layer fit and says that no comparison was made. The activity must
come from the workload simulated on that stage's netlist over the same
window. Sign-off's power check produces it when you point its ``stage``
variable at the database (``-D stage=...``) with a configuration that carries
the window. The simulation then runs and writes ``activity/activity.tcl``,
but the check itself fails afterwards at extraction, because the database
has no routed wire. On ``5_cts.odb`` the netlist could not be read until the
nets that share a name with an instance were renamed, as the route stage
does, in a copy of the database.

The check does not prove that the activity is right. It takes sign-off's
simulation as given, and that simulation has no cell delays, so glitch power
is left out. The unit split of logic and buffers is a rule, not a
measurement, and the clock pin part of a register depends on how the Liberty
tables divide internal power between pins.

On rebuild-9's final layout, with sign-off's power run over the window from
118518.75 to 318558.75 ns, the total was 104.724 mW against sign-off's
104.968 mW (-0.23%). ``runs/reports/rebuild9_power_breakdown.txt`` holds the
group, unit and register tables. The clock network with the register clock
pins takes 75.6 mW (72%), of which the leaf level alone takes 27.5 mW and
the register clock pins 37.8 mW. Of the 9,470 registers, 3,008 are behind a
clock gate, 1,282 ungated ones toggle often and 5,180 ungated ones hold, and
their clock pins take 26.0 mW. Over the whole workload the total was
92.692 mW against 92.799 mW (-0.11%).

Two bad inputs are made by the scripts in ``tests/cases/power_breakdown/``.
``strip_clock_pins.py`` copies an activity file without its ``CLK`` and
``A_CLK`` lines. Given that copy of the windowed run's file, the check
printed ``FAIL, refused, 9495 of 11419 clock pins keep the default
activity``. ``scale_total.py`` copies a sign-off report with ``power_mw``
raised by 5% (``--factor``). Given that copy, the check printed ``FAIL, total
104.724 mW against sign-off's power_mw 110.216 mW, -4.98% (limit 1%)``. A
missing activity file stopped the run with ``FAIL, cannot read activity=``.

Before routing, the same windowed activity simulated on ``5_cts.odb`` (a copy
with the clashing net names changed) annotated every pin of that netlist, and the
check with ``estimate=placement`` gave 103.323 mW, 1.4 mW below the final
layout. Most of the difference is in the repair and hold buffers that the
later stages add (7.4 mW against 8.9 mW).
