Integration notes
=================

Akita-CCA is delivered as one hard block, ``akita_cca``, for placement in a
chip on IHP SG13G2. This note gives what you need to place, supply, clock,
constrain and test it, and describes the hand-off views. Ports and registers
are specified in the interface specification, and the flow document derives
the floorplan.

The block is signed off by the project's sign-off command: run rebuild-9
ended with ``SIGNOFF PASS akita_cca: 28 passed``, the six other checks not
applying to a run that is not a release. The project's own checks all
passed on it, including the layer check of the clock nets above the leaf
level. The release notes give the run and the files of each release. The
hand-off views and the figures in this note come from run rebuild-9 unless
another run is named. Rebuild-9 is a clean ``make signoff
SIGNOFF_ARGS=--record RUN_NAME=rebuild-9`` on a fresh clone of commit
dffdf34, with an empty build folder and an empty home directory, run once
without a restart. Setup is met by 0.334 ns at the slow corner and hold by
0.097 ns at the fast corner, in both modes. The sign-off reports quoted here
are those of rebuild-9, in ``build/signoff/akita_cca`` of its build folder.

``make handoff`` writes the figures of the run that it reads to
``runs/handoff_figures.txt``, and each table below names its run and source.

Outline and pins
----------------

The die is a rectangle of 2,042.88 x 1,459.08 um with the long side
east-west (``outline`` in ``runs/handoff_figures.txt``, rebuild-9). The outline
was fixed at RTL freeze (commit 26c7892), and the core lies 15.36 um inside it
on the west and east edges and 15.12 um on the north and south edges.

Every signal pin is a 0.2 um wide rectangle that reaches 1 um into the block
from the outline. The pin table ``akita_cca_pins.csv`` gives each port's edge,
layer, centre (x and y in um from the lower left corner of the outline), size
and order along its edge. Orders count from north to south on the west and
east edges and from west to east on the north and south edges.

.. list-table:: Pin edges on rebuild-9 (from ``akita_cca_pins.csv``)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Order
   * - West
     - 248
     - Metal3
     - APB from ``apb_psel`` at y = 1,441.02 um, then the scan controls and
       chain ends, ``clk_apb``, ``clk_core``, ``rst_apb_n``, ``rst_core_n``,
       ``carrier_sync``, the sample stream, and the reference stream down to
       ``ref_data[63]`` at y = 18.06 um
   * - East
     - 256
     - Metal3
     - ``gate_cmd[0]`` at y = 1,441.02 um to ``gate_cmd[255]`` at
       y = 18.06 um, 32 pins to a tile row, row 0 at the north
   * - North
     - 129
     - Metal2 and Metal4, alternating
     - ``hall_in_valid`` at x = 1,533.60 um, then ``hall_in_data[0]`` to
       ``hall_in_data[127]`` at a pitch of 0.96 um
   * - South
     - 129
     - Metal2 and Metal4, alternating
     - ``hall_out_valid`` and ``hall_out_data``, at the same x as their
       north counterparts

Keep-outs
~~~~~~~~~

The abstract obstructs the whole outline on Metal1 to Metal5, so no chip wire
may cross the block below TopMetal1. TopMetal1 carries only the block's supply
straps, which are its pins. The block draws no TopMetal2, which belongs to the
chip.

Supply
------

The supply pins are the block's TopMetal1 straps, 4 um wide, which run
north-south over the full height of the outline. The abstract of rebuild-9
has 26 ``VDD`` straps from x = 72.06 um and 27 ``VSS`` straps from
x = 34.26 um, each net at a pitch of 75.6 um. Feed them from the chip's
TopMetal2 straps, which run east-west across the block, with TopVia2 at every
crossing.

The static IR-drop figure of the block assumes ideal supplies at the
crossings with TopMetal2 straps every 100 um, at y = 65.12 um and every 100 um
above it (``signoff/akita_cca_power.toml``, written by
``scripts/power_sources.tcl`` from the final grid). On that assumption rebuild-9
measured a worst drop of 0.231% on ``VDD`` and 0.385% on ``VSS`` at the
typical corner, against the block's share of 2%. The drop of the chip's grid
to these points adds to the block's, so your share is 2% less the block's
figure.

Keep 5 um between TopMetal2 lines where one is wider than 5 um and they run
side by side for more than 50 um (the kit's TM2.bR rule), in straps and
rings too.

Clocks
------

``clk_core`` runs at 133 MHz (7.5 ns) and ``clk_apb`` at 50 MHz (20 ns), and
the two are asynchronous. In shift mode both run at 25 MHz (40 ns). Every
crossing between the domains is inside the block.

Each clock reaches its registers through the block's own tree. The table
gives, from the ideal edge at the input of the ``sg13g2_buf_4`` that drives
the clock pin, the mean arrival at the registers (the figure that the port
budgets count from), and the earliest and latest arrival (early and late
delays with the grade's derates). The SRAM clock pins are left out, since
they are clocked ahead of their channel registers on purpose (see the flow
document). The shift mode gives the same figures as the functional mode on
rebuild-9.

.. list-table:: Clock arrival on rebuild-9 (ns, from ``runs/handoff_figures.txt``)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
   * - ``clk_core``
     - slow
     - 1.874
     - 1.617
     - 2.214
   * - ``clk_core``
     - typical
     - 1.198
     - 1.033
     - 1.419
   * - ``clk_core``
     - fast
     - 0.804
     - 0.693
     - 0.958
   * - ``clk_apb``
     - slow
     - 0.570
     - 0.507
     - 0.634
   * - ``clk_apb``
     - typical
     - 0.359
     - 0.319
     - 0.400
   * - ``clk_apb``
     - fast
     - 0.240
     - 0.213
     - 0.268

Sign-off extracts its own parasitics and gave mean arrivals of 1.874, 1.198
and 0.8203 ns for ``clk_core`` at the three corners on rebuild-9.

Resets
------

Both resets are asynchronous and active low. Assert each for at least 80 ns.
They may be asserted and released in any order, alone or together, because a
reset of one domain leaves the other consistent. Each is released inside the
block through its own two-stage synchronizer. After ``rst_core_n`` is
released the block clears its SRAMs in 64 ``clk_core`` cycles, and
``smp_ready`` and ``ref_ready`` stay low until that ends. An APB access to
the core domain while it is in reset or clearing its SRAMs ends with
``apb_pslverr``. Hold ``test_mode`` and ``scan_en`` low in operation.

Port timing
-----------

The block was timed with these external delays, counted from the mean clock
arrival at its registers, with every input driven by ``sg13g2_buf_4`` and
every output loaded with 10 fF. Minimum delays are 0 ns.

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
   * - ``scan_*``, chains 0 to 6
     - ``clk_core``
     - 1.875 (func), 10.0 (shift)
     - 1.875 (func), 10.0 (shift)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_apb``
     - 5.0 (func), 10.0 (shift)
     - 5.0 (func), 10.0 (shift)

The resets are bounded by ``set_max_delay -ignore_clock_latency 7.5`` with no
hold check, and so are both directions of every crossing between the clocks.

Constraints for your level
~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's SDC files source the grade's ``grade.tcl`` and the mean-arrival
helper of the sign-off installation, which you do not have. ``make handoff``
therefore writes one plain SDC file for each mode and corner,
``akita_cca_MODE_CORNER.sdc``, which reads in any SDC reader with the block's
netlist or its models alone. Each file holds the mode's commands in the
project's order, with these values worked out:

* Each port delay is its budget moved by the clock arrival at the reference
  register that the project's SDC counts from. As the timer does with a
  reference register, the late arrival is taken for ``-max`` and the early
  one for ``-min``, added for inputs and subtracted for outputs. For the
  sample inputs at the slow corner on rebuild-9 this gives ``-max`` 3.0 +
  2.053 = 5.053 ns and ``-min`` 0 + 1.694 = 1.694 ns.
* The derates and limits are those of ``grade.tcl``: cell delays 1.1235 late
  (5% OCV times 7% aging) and 0.95 early, net delays 1.05 and 0.95, maximum
  transition 0.8 ns on data and 0.4 ns on clock paths, and fanout 8.
* Clocks, uncertainties, case analysis, drivers, loads and exceptions are the
  project's, with their written reasons.

The delays count from the clock edge at the input of the ``sg13g2_buf_4``
that drives each clock pin, so time the block with that driver on its clock
pins and with propagated clocks, as sign-off does.

Scan
----

Eight chains are stitched by placement. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``. Shift runs at 25 MHz on both clocks with ``test_mode``
and ``scan_en`` high. Hold ``rst_core_n`` and ``rst_apb_n`` high during
shift. With ``test_mode`` high the reset synchronizers are bypassed, and a
low reset clears every flop with a reset on the chains.

.. list-table:: Scan chains on rebuild-9 (``scan`` in ``runs/handoff_figures.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 5
     - ``clk_core``
     - 1,339
   * - 6
     - ``clk_core``
     - 1,340
   * - 7
     - ``clk_apb``
     - 96

Power
-----

On the sustained workload of the testbench, rebuild-9 measured 92.80 mW at
the typical corner. Of this, 67.69 mW is internal, 25.09 mW switching and
0.02 mW leakage power, and the clock network takes 34.60 mW.

Hand-off views
--------------

``make handoff`` writes the views of one run's final database to
``BUILD_DIR/handoff``, each corner in OpenROAD sessions of its own, because
with several corners loaded the fast model takes the slow clock-to-output.
``RUN_NAME`` names the run (by default the build folder's name), and the
stage copies its manifest, with each file's SHA-256, the commit and the run,
to ``runs/handoff_manifest.txt``. The commit is that of the checkout that ran
the hand-off stage, with a note if its tree had changes, while the run name
identifies the database. Rebuild-9's hand-off stage ran at commit dffdf34
within ``make signoff``, with no change in its tree, and the committed
manifest is the one it wrote. The views themselves are never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``akita_cca.gds``
     - the final GDS, with pin shapes and labels and no TopMetal2; its
       record dates are zero
   * - Abstract
     - ``akita_cca.lef``
     - outline, pins with their shapes and antenna areas, obstructions on
       Metal1 to Metal5, supply straps as ``VDD`` and ``VSS`` pins
   * - Netlist for simulation and timing
     - ``akita_cca.v``
     - every cell except fill and decap cells, without supply connections
   * - Netlist for LVS
     - ``akita_cca_pg.v``
     - every cell with its supply connections
   * - Parasitics
     - ``akita_cca_CORNER.spef``
     - the final stage's extraction at each corner, with a fixed ``*DATE``
   * - Timing models
     - ``akita_cca_CORNER_late.lib``, ``akita_cca_CORNER_early.lib``
     - the functional mode with the grade's derates, as the max and the min
       library of each corner
   * - Constraints
     - ``akita_cca_func_CORNER.sdc``, ``akita_cca_shift_CORNER.sdc``
     - plain SDC of each mode and corner
   * - Pin order
     - ``akita_cca_pins.csv``
     - every port's edge, layer, position and order
   * - Figures
     - ``akita_cca_figures.txt``
     - the clock, scan, outline and model figures that this note quotes

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (the SRAM's fast view is at -55 C).

The stage takes the time of writing out of the GDS and the SPEF
(``flow/lib/handoff_repeatable.py``): the GDS's library and cell records get
zero dates, as KLayout writes them with its timestamp option off, and each
SPEF's ``*DATE`` a fixed text. The views of rebuild-5 and rebuild-6, two runs
of the same flow from empty build folders, differed only in those dates, so with them taken
out a rebuild of the same layout gives the same checksums.

The netlist for simulation and timing keeps the antenna diodes (254 on
rebuild-9), because the SPEF annotates their pins. ``write_abstract_lef`` gives
the outline, the signal pins, the supply straps as pins and a full
obstruction on every layer that the block uses. The stage then drops the
obstruction on TopMetal1, which covered the supply pins, drops the short
copies of each strap end, marks the clock pins ``USE CLOCK`` and gives each
signal pin the gate and diffusion area of the cells on its net, so that your
antenna check sees them. Of the 762 signal pins of rebuild-9's abstract, 35
reach no cell (``apb_pprot`` and ``ref_data[63:32]``, which the interface
ignores) and get no area.

Timing models
~~~~~~~~~~~~~

Both models of a corner hold the same setup and hold arcs and differ in their
clock-to-output tables. Read the late one as the max library and the early
one as the min library::

    read_liberty -max akita_cca_slow_1p08V_125C_late.lib
    read_liberty -min akita_cca_slow_1p08V_125C_early.lib

The models already carry the grade's derates, so keep the block's instance
out of your own cell derates, for example
``set_timing_derate -late -cell_delay 1.0 [get_cells u_cca]`` and the same
with ``-early``.

``write_timing_model`` leaves the SDC's derates out of a model (a model
written with the grade's ``set_timing_derate`` and one written without it
were identical on run final-1), so the stage carries them in the libraries. It
writes the model from copies of the graded Liberty whose cell delay tables are
multiplied by 1.1235 (read as the max library) and 0.95 (read as the min
library), with slews and checks unchanged, as ``set_timing_derate
-cell_delay`` does. The setup arcs of the inputs therefore hold the late data
and the early clock of the grade, and the hold arcs the reverse. Compared arc
by arc with a model written from the graded Liberty alone, before the stage
replaces the clock-to-output tables, the clock-to-output delays at 10 fF are
1.119 to 1.126 times longer at the slow corner, and the setup and hold arcs
0.172 ns and 0.226 ns larger on average (rebuild-9, ``model`` in
``runs/handoff_figures.txt``).

The models differ from the plain output of ``write_timing_model`` in three
ways:

* Clock-to-output tables. The model writer takes the longest path to each
  output at the max delays and scales it by the last cell's load
  dependence. The stage instead measures the arrival at each output with the
  graded Liberty and the grade's derates at every load of the tables and at
  10 fF: late for the late model, early (the shortest path at the early
  delays) for the early model. The tables count the block's own wiring, so
  the output pins have no capacitance of their own.
* Input transitions. The checks are scalars, taken at the transition that
  ``sg13g2_buf_4`` gives at each pin at sign-off. No driver delay is counted.
* Reset arcs. ``rst_core_n`` and ``rst_apb_n`` are bounded only by
  ``set_max_delay -ignore_clock_latency``, which a Liberty arc cannot
  express. Their setup arcs are the bound less the slack measured flat, so
  that the 7.5 ns bound reads correctly through the model. Timed as
  ordinary recovery checks, they are pessimistic by the clock insertion
  delay.

The net derates are carried in the clock-to-output tables and not in the
input checks. ``apb_prdata[31]`` and ``scan_out[7]`` share one net, so each
was measured with the other at 10 fF.

Read-back check
---------------

``scripts/own/handoff_views.py`` reads the views as your level would, and
``scripts/own/run_all.sh`` runs it on the build's hand-off folder. It fails
on a missing file, a line it cannot read, a warning of any tool or a
mismatch in any of these comparisons:

* The manifest lists every file with its hash.
* Each signal pin of the abstract has the same name, layer and rectangle as
  the labelled pin shape in the GDS. The supply pins cover exactly the GDS's
  TopMetal1 pin shapes, and the GDS draws no TopMetal2.
* Each row of the pin table is an abstract shape of its port, and its edge
  and order follow from its place.
* The netlist and all six models have the abstract's ports. The netlist reads
  into Yosys (``hierarchy -check`` against the kit's cell and SRAM Liberty),
  and the netlist with supplies differs from it only by fill cells.
* A wrapper that holds the block as a macro of its abstract and models is
  timed in OpenROAD against the plain SDC of each mode and corner. Each
  port's setup and hold slack is compared with the block's flat timing
  (``akita_cca.v``, the SPEF, the graded Liberty and the project's SDC, in
  OpenSTA), whose sessions also link the netlist against the Liberty with no
  cell missing. In shift mode only the scan ports are compared, since the
  models are of the functional mode.

The model and flat slacks must agree within 30 ps, which is 0.4% of the
7.5 ns period. It covers these differences, which were measured on the
earlier run final-1 and have not been measured again on rebuild-9:

* The check arcs are scalars, taken at one input transition.
* The scaled Liberty copies make the clock insertion delay up to 20 ps (about
  1%) longer at the slow corner than ``set_timing_derate`` does, because the
  delay calculator sees a scaled delay table beside an unscaled slew table.
* The checks lack the 5% net derate on the short input wires.
* The plain SDC and the flat run may pick different registers nearest the
  mean arrival, 7 ps apart at the slow corner.

On the views of rebuild-9, in ``build/flow/handoff``, the check passed. It
compared 1,448 port slacks in the functional mode and 34 in shift mode at each
corner. The table gives the worst differences, model minus flat, with the
port where each occurred.

.. list-table:: Worst model-minus-flat slack on rebuild-9 (ns, from ``handoff_views``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.020 (``ref_valid``)
     - -0.012 (``hall_in_data[98]``)
   * - func
     - typical
     - -0.017 (``ref_valid``)
     - -0.015 (``ref_valid``)
   * - func
     - fast
     - +0.008 (``hall_in_data[120]``)
     - +0.003 (``ref_ready``)
   * - shift
     - slow
     - -0.006 (``scan_en``)
     - -0.009 (``scan_in[0]``)
   * - shift
     - typical
     - -0.012 (``scan_en``)
     - +0.015 (``scan_out[0]``)
   * - shift
     - fast
     - +0.006 (``scan_in[0]``)
     - +0.003 (``scan_out[0]``)

On the views of run final-1, a copy in which ``gate_cmd[17]`` was moved one
Metal3 track south in the abstract
(``tests/cases/handoff_views/move_pin.py``) failed with two lines, against the
GDS and against the pin table.

The check does not compare the GDS with the netlist, which sign-off's LVS
covers, and no LVS deck, SPEF reader or timer of a real chip has read the
views yet.
