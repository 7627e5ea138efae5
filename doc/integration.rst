Integration notes
=================

Akita-CCA is delivered as one hard block, ``akita_cca``, for placement in a
chip on IHP SG13G2. This note gives what you need to place, supply, clock,
constrain and test it. Ports and registers are specified in the interface
specification, and the flow document derives the floorplan.

Outline and pins
----------------

The die is a rectangle of 2,042.88 x 1,459.08 um (2.981 mm2, ratio 1.4:1)
with the long side east-west, and the core is 2,012.16 x 1,428.84 um. The
outline was fixed at RTL freeze (commit 26c7892) for 52% utilization of the
frozen netlist after scan insertion.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - West, north to south
     - APB, clocks and resets, samples, carrier sync and scan, references
   * - East, north to south
     - ``gate_cmd[0]`` to ``gate_cmd[255]``, 32 a tile row, row 0 at the
       north
   * - North
     - ``hall_in_valid``, ``hall_in_data``, in the corridor east of the SRAM
       column
   * - South
     - ``hall_out_valid``, ``hall_out_data``, at the same x range as the north
       pins

Signal pins are on Metal2 to Metal4. Signals use Metal1 to Metal5 inside the
block, and TopMetal2 belongs to the chip.

Supply
------

The block's supply pins are its TopMetal1 straps (``VDD`` and ``VSS``),
which run north-south over the whole core. Feed them from the chip's
TopMetal2 straps, which run east-west across the block. The static IR-drop
figure of the block assumes feed points at the crossings of its TopMetal1
straps with chip TopMetal2 straps every 100 um, and the 2% limit is the
block's own share. Keep 5 um between TopMetal2 lines where one is wider than
5 um and they run side by side for over 50 um (the kit's TM2.bR rule); the
block draws no TopMetal2.

Clocks and resets
-----------------

``clk_core`` is 133 MHz (7.5 ns) and ``clk_apb`` 50 MHz (20 ns), and the two
are asynchronous. Every crossing between them is inside the block. Both
resets are asynchronous, active low, and must be asserted for at least 80 ns;
each is released inside the block through its own synchronizer. Hold
``test_mode`` and ``scan_en`` low in operation.

Port timing
-----------

The block is signed off with these external delays, counted from the mean
clock arrival at the block's registers, with every input driven by
``sg13g2_buf_4`` and every output loaded with 10 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``smp_*``
     - ``clk_core``
     - 3.0
     - 3.0
   * - ``ref_*``
     - ``clk_core``
     - 3.4
     - 3.4
   * - ``apb_*``
     - ``clk_apb``
     - 9.0
     - 9.0
   * - ``carrier_sync``
     - ``clk_core``
     - 3.0
     - 
   * - ``gate_cmd``
     - ``clk_core``
     - 
     - 2.7
   * - ``hall_*``
     - ``clk_core``
     - 3.8
     - 3.8
   * - ``scan_*``
     - shift clock
     - 25% of the period
     - 25% of the period

Scan
----

Eight chains are stitched by placement: chains 0 to 6 hold the ``clk_core``
flops and are balanced within 10%, and chain 7 holds the ``clk_apb`` flops.
Shift runs at 25 MHz on both clocks with ``test_mode`` and ``scan_en`` high.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

Hand-off views
--------------

``make handoff`` writes the hand-off views to ``build/flow/handoff`` from the
final database. Each corner is written in an OpenROAD session of its own,
so that the fast model never takes the slow corner's delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``akita_cca.gds``
   * - Abstract
     - ``akita_cca.lef``
   * - Netlist
     - ``akita_cca.v``
   * - Parasitics
     - ``akita_cca_slow_1p08V_125C.spef``, ``akita_cca_typ_1p20V_25C.spef``,
       ``akita_cca_fast_1p32V_m40C.spef``
   * - Timing models, with the grade's derates
     - ``akita_cca_slow_1p08V_125C.lib``, ``akita_cca_typ_1p20V_25C.lib``,
       ``akita_cca_fast_1p32V_m40C.lib``
   * - Constraints
     - ``akita_cca_func.sdc``, ``akita_cca_shift.sdc``

The timing models are written from the functional SDC without the input
driver, so that your level adds its own. The SDC files source the graded
derates from ``build/flow/grade/grade.tcl`` and the port-budget helper of
the sign-off installation, so they are read in this project's tree.

The views have been built from the final layout of run eco-1, which is not
signed off (91 clock nets open, setup and hold misses; see the README), so
none of them is releasable yet, and none has been read back at an
integrating level.
