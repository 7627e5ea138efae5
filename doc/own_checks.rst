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
     - a clock net above the leaf level has wire off Metal4 and Metal5, or
       Metal4 or Metal5 wire narrower than twice the layer width, more than
       2 um from a pin
   * - ``clock_slew.tcl``
     - routed database, SDC of one mode, Liberty of one corner, SPEF or RC rules
     - any clock tree pin has a slew above 0.4 ns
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

The Tcl scripts run in ``openroad`` and take ``key=value`` arguments. A key
that takes several files (``lib``, ``corner``, ``parasitics``) is repeated.
The Python scripts take ordinary options (``--help`` lists them). The Tcl
scripts start ``openroad`` themselves, so you run them directly from the
repository root.

Clock trunk
-----------

``clock_trunk.tcl`` walks each clock from its port through every cell whose
output carries the clock in STA (buffers, inverters, clock gates and muxes). A
net that drives a register or macro clock pin is a leaf net. Every other net is
above the leaf level. For those nets the script decodes the routed wire and
prints the length of each net by layer and width, with totals by layer and
width. Vias are not counted.

A wire segment is allowed off Metal4 and Metal5 only if it lies entirely within
2 um of one of the net's pins, which covers the pin access from Metal1 and the
clock port. The same allowance applies to the width rule. The width limit is
twice the technology LEF's ``WIDTH`` of the layer (0.4 um on Metal4 and
Metal5).

.. code-block:: sh

   scripts/own/clock_trunk.tcl db=FINAL.odb sdc=constraints/akita_cca_func.sdc \
       lib=build/flow/grade/lib/sg13g2_stdcell_typ_1p20V_25C.lib

Clock slew
----------

``clock_slew.tcl`` collects the same clock tree pins (every input and clock
output of buffers, inverters, gates and muxes, and every register and macro
clock pin) and reads the slew of each from STA with propagated clocks and
parasitics of the routed layout. It fails where one exceeds 0.4 ns. It prints
the worst pin and the worst register clock pin. At a corner whose name begins
with ``typ`` it also compares the register clock pins with the 150 ps typical
limit, as information only.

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
       --model $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v --work build/own/four_state

For the RTL, pass ``rtl/cca_pkg.sv`` first and then the other RTL files in
place of the netlist.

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

Runs so far
-----------

All seven scripts ran through ``scripts/own/run_all.sh`` on final-1, the
final layout of run eco-1 (see runs/), with its netlist, SPEF and GDS.

.. list-table::
   :header-rows: 1

   * - Script
     - Result on final-1
   * - ``clock_trunk.tcl``
     - FAIL. 556 nets above the leaf level carry 37,394 um of Metal4 and
       36,275 um of Metal5 at 0.4 um, and 2,069 um of Metal2 and 5,200 um of
       Metal3 at 0.2 um in 1,003 segments beyond 2 um of a pin
   * - ``clock_slew.tcl``
     - FAIL at the slow and typical corners in both modes: the four trunk
       loads ``clock_gate_driver0/A``, ``clock_gate_driver1/A``,
       ``clock_spine_pwm/A`` and ``clock_spine_corridor/A`` reach 0.538 to
       0.542 ns slow. PASS at the fast corner. Register clock pins reach
       0.319 ns typical
   * - ``scan_shift.py``
     - PASS, eight chains shift on their clocks
   * - ``four_state.py``
     - PASS, every control output known after reset
   * - ``floorplan_figures.tcl``
     - PASS. Utilization 0.5192 of the scan-inserted netlist (1,088,883 um2 of
       cells with 9,470 scan flops and 403,913 um2 of SRAM over 2,875,055 um2
       of core), 0.6060 on the final layout (not judged), die 2,042.88 x
       1,459.08 um (ratio 1.4001). ``clk_core`` arrives at 0.780 to
       2.116 ns slow, 0.526 to 1.468 ns typical and 0.359 to 1.053 ns fast,
       the earliest pins being the SRAM clocks; ``clk_apb`` at 0.424 to
       0.549 ns slow
   * - ``topmetal2.py``
     - PASS, no TopMetal2

``floorplan_figures.tcl`` was also given the synthesized database as
``scan_db``, whose flops have no scan twin and whose core is empty. It
printed ``the scan database holds 0 scan flops and 9470 plain ones, so it is
not the scan-inserted netlist``, ``the scan database's core 0 0 0 0 differs
from the final one``, ``utilization inf outside 0.52 +/- 0.03`` and ``FAIL, 3
problems``.

Each script was also run on small scratch inputs under ``build/own/``, which are not part of
the repository: a small routed IHP database with two clocks, a clock gate and
eight scan chains, its netlists, and two hand-made GDS files. Each script was
seen to fail on a bad input made there.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - What it printed
   * - ``clock_trunk.tcl``
     - the database routed without the clock rule
     - ``total Metal2 0.200 545.11``, ``total Metal3 0.200 643.04``,
       ``total Metal4 0.200 4.80``, ``FAIL, 109 segments off Metal4 and Metal5
       or below double width, beyond 2.0 um of a pin``
   * - ``clock_slew.tcl``
     - a copy of the database with the clock buffer ``clkbuf_0_gclk`` changed
       from ``sg13g2_buf_8`` to ``sg13g2_buf_1``
     - ``over clkbuf_0_gclk/X 1.735 ns`` and 16 more pins,
       ``FAIL func slow_1p08V_125C, 17 clock tree pins above 0.4 ns``
   * - ``scan_shift.py``
     - a copy of the final netlist with ``SCE`` of the first flop of chain 3
       tied to ``1'b0``
     - ``chain 3 on clk_core: 31 of 65 bits arrived after 18 clocks``,
       ``FAIL, 1 of 8 chains did not shift``
   * - ``scan_shift.py``
     - the final netlist with chain 6 declared on ``clk_apb``
     - ``FAIL, chain 6 is clocked by ['clk_core'], not clk_apb``
   * - ``four_state.py``
     - a copy of the final netlist in which the flop driving ``smp_ready``
       has its reset tied high and its D pin fed from its own Q
     - ``smp_ready = x`` from the first checked sample on,
       ``FAIL, 53 samples ... were unknown after reset``
   * - ``floorplan_figures.tcl``
     - a square database at 31% utilization, checked against 0.25 +/- 0.03
     - ``utilization 0.3108 outside 0.25 +/- 0.03``, ``outline ratio 1.0000,
       not 1.4 with the long side east-west``, ``FAIL, 2 problems``
   * - ``topmetal2.py``
     - a GDS with five pairs of TopMetal2 lines, two of which break TM2.bR
     - ``5 wide parts, 2 violations``, ``space 4.00 um``, ``space 4.50 um``,
       ``FAIL, 10 TopMetal2 shapes in a block that must draw none``

The same scratch inputs without the faults gave these results.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``clock_trunk.tcl``
     - FAIL. With the clock rule applied, Metal4 and Metal5 carry 495.42 um and
       560.46 um at 0.4 um, but 31 segments of Metal2 and Metal3 (up to
       12.6 um long) remain on short nets between neighbouring clock cells
   * - ``clock_slew.tcl``
     - PASS in both modes at all three corners. Worst pin 0.305 ns slow,
       0.222 ns typical, 0.176 ns fast. Register clock pins 0.049, 0.032 and
       0.023 ns
   * - ``scan_shift.py``
     - PASS on the netlist before placement and on the final netlist with its
       clock tree, 65 of 65 bits on each of the eight chains
   * - ``four_state.py``
     - PASS on the final netlist and on the RTL, 0 unknown samples
   * - ``floorplan_figures.tcl``
     - PASS on a 336 x 240 um die (ratio 1.4000) at utilization 0.2581 against
       0.25 +/- 0.03. The ``clk_core`` skew was 0.1195 ns slow, 0.0929 ns
       typical and 0.0682 ns fast
   * - ``topmetal2.py``
     - PASS on a GDS with Metal5 only. The stock grid of the scratch database
       has 10 TopMetal2 shapes and fails

``four_state.py`` was also run on the RTL of ``akita_cca`` as it stood in the
checkout, and it failed because Icarus 13 does not compile it
(``rtl/cca_regs.sv:381: error: This assignment requires an explicit cast`` and
``rtl/cca_pwm_group.sv:149: error: A reference to a net or variable (`i') is
not allowed in a constant expression``). The RTL check stays failing until the
RTL compiles in Icarus.

Note that the clock rule written by the grade script was first tried in the
same form (``-width {Metal4:0.4 Metal5:0.4}``). OpenROAD reads that argument as
a layer range, warns ``ODB-1009 Invalid input in create_ndr cmd``, and keeps
the default 0.2 um width, so ``clock_trunk.tcl`` reported every trunk segment
at 0.2 um. The form ``-width {Metal4:Metal5 0.4}`` gave 0.4 um wires.
