Integration notes
=================

Akita-CCA is delivered as one hard block, ``akita_cca``, for placement in a
chip on IHP SG13G2. This note gives what you need to place, supply, clock,
constrain and test it, and describes the hand-off views. Ports and registers
are specified in the interface specification, and the flow document derives
the floorplan.

The block is signed off, as release 1.2. Run rebuild-18, one uninterrupted
``make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-18`` on a fresh clone
of commit 1b7a0a5 (RTL of 03a5ed5, flow of c080f09) with an empty build
folder and an empty home directory, ended with::

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the project's own checks all passed on it. ``signoff run --release`` then
passed on the same layout. Setup is met by 0.294 ns at the slow corner and
hold by 0.094 ns at the fast corner, in both modes. The hand-off views and
the figures in this note come from rebuild-18 unless another run is named,
and the sign-off reports quoted are those in ``build/signoff/akita_cca`` of
its build folder.

The release notes give the run and the files of each release. ``make
handoff`` writes the figures of the run that it reads to
``runs/handoff_figures.txt``, and each table below names its run and source.

Outline and pins
----------------

The die is a rectangle of 2,042.88 x 1,459.08 um with the long side
east-west (``outline`` in ``runs/handoff_figures.txt``, rebuild-18). The
outline was fixed at RTL freeze (commit 26c7892), and the core lies 15.36 um
inside it on the west and east edges and 15.12 um on the north and south
edges.

Every signal pin is a 0.2 um wide rectangle that reaches 1 um into the block
from the outline. The pin table ``akita_cca_pins.csv`` gives each port's edge,
layer, centre (x and y in um from the lower left corner of the outline), size
and order along its edge. Orders count from north to south on the west and
east edges and from west to east on the north and south edges.

.. list-table:: Pin edges on rebuild-18 (from ``akita_cca_pins.csv``)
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
north-south over the full height of the outline. The abstract of rebuild-18
has 26 ``VDD`` straps from x = 72.06 um and 27 ``VSS`` straps from
x = 34.26 um, each net at a pitch of 75.6 um. Feed them from the chip's
TopMetal2 straps, which run east-west across the block, with TopVia2 at every
crossing.

The static IR-drop figure of the block assumes ideal supplies at the
crossings with TopMetal2 straps every 100 um, at y = 65.12 um and every 100 um
above it (``signoff/akita_cca_power.toml``, written by
``scripts/power_sources.tcl`` from the final grid). On that assumption
sign-off measured a worst static drop on rebuild-18 of 0.200% (2.4 mV) on
``VDD`` and 0.300% (3.6 mV) on ``VSS`` at the typical corner, against the
block's share of 2%. The drop of the chip's grid to these points adds to the
block's, so your share is 2% less the block's figure.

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
rebuild-18.

.. list-table:: Clock arrival on rebuild-18 (ns, from ``runs/handoff_figures.txt``)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Earliest
     - Latest
   * - ``clk_core``
     - slow
     - 1.8904
     - 1.6043
     - 2.4447
   * - ``clk_core``
     - typical
     - 1.2082
     - 1.0168
     - 1.5816
   * - ``clk_core``
     - fast
     - 0.8103
     - 0.6809
     - 1.0946
   * - ``clk_apb``
     - slow
     - 0.5781
     - 0.5148
     - 0.6474
   * - ``clk_apb``
     - typical
     - 0.3635
     - 0.3231
     - 0.4082
   * - ``clk_apb``
     - fast
     - 0.2425
     - 0.2150
     - 0.2725

Sign-off extracts its own parasitics and gave mean arrivals on rebuild-18 of
1.8908, 1.2088 and 0.8267 ns for ``clk_core`` and 0.5781, 0.3637 and
0.2457 ns for ``clk_apb`` at the slow, typical and fast corners.

Resets
------

Both resets are asynchronous and active low. Assert each for at least 80 ns.
They may be asserted and released in any order, alone or together, because a
reset of one domain leaves the other consistent. Each is released inside the
block through its own two-stage synchronizer. After ``rst_core_n`` is
released the block initializes its eight SRAMs with 64 consecutive writes,
and ``smp_ready`` and ``ref_ready`` rise after the 66th rising edge of
``clk_core`` that follows the release. An APB access to the core's registers
or memories while the core domain is in reset or initializing ends with
``apb_pslverr`` and has no effect. Hold ``test_mode`` and ``scan_en`` low in
operation.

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
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 1.875 (func), 10.0 (shift)
     - 1.875 (func), 10.0 (shift)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_apb``
     - 5.0 (func), 10.0 (shift)
     - 5.0 (func), 10.0 (shift)

In shift mode the other ports keep these budgets against the 40 ns clocks.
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
  sample inputs at the slow corner on rebuild-18 this gives ``-max`` 3.0 +
  2.0758 = 5.0758 ns and ``-min`` 0 + 1.7050 = 1.7050 ns.
* The derates and limits are those of ``grade.tcl``: cell delays 1.1235 late
  (5% OCV times 7% aging) and 0.95 early, net delays 1.05 and 0.95, and
  maximum transition 0.8 ns on data and 0.4 ns on clock paths. The fanout
  limit of 8 is the project's own.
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

.. list-table:: Scan chains on rebuild-18 (``scan`` in ``runs/handoff_figures.txt``)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk_core``
     - 1,381
   * - 7
     - ``clk_apb``
     - 96

Power
-----

On the sustained workload of the testbench, sign-off measured 85.98 mW on
rebuild-18 at the typical corner. The window is 16 update periods of 1,667
cycles (12.5 us) in the steady sweeps, from the end of the fourth sweep to
the end of the twentieth (118,518.75 to 318,558.75 ns of the run). Of this,
61.17 mW is internal, 24.80 mW switching and 0.02 mW leakage power. The
clock network (its buffers, delay cells, clock gates and their nets, without
the registers' clock pins) takes 32.37 mW. The activity comes from a
simulation without cell delays, so glitch power is not included.

Hand-off views
--------------

``make handoff`` writes the views of one run's final database to
``BUILD_DIR/handoff``, each corner in OpenROAD sessions of its own, because
with several corners loaded the fast model takes the slow clock-to-output.
``RUN_NAME`` names the run (by default the build folder's name), and the
stage copies its manifest, with each file's SHA-256, the commit and the run,
to ``runs/handoff_manifest.txt``. The commit is that of the checkout that ran
the hand-off stage, with a note if its tree had changes, while the run name
identifies the database. The hand-off stage of rebuild-18 ran at commit
1b7a0a5 inside ``make signoff``, with no change in its tree, and the
committed ``runs/handoff_manifest.txt`` is the manifest that it wrote. The views themselves are never committed.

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
of the same flow from empty build folders, differed only in those dates, so
with them taken out a rebuild of the same layout gives the same checksums.

The netlist for simulation and timing keeps the antenna diodes (291 on
rebuild-18), because the SPEF annotates their pins. ``write_abstract_lef``
gives the outline, the signal pins, the supply straps as pins and a full
obstruction on every layer that the block uses. The stage then drops the
obstruction on TopMetal1, which covered the supply pins, drops the short
copies of each strap end, marks the clock pins ``USE CLOCK`` and gives each
signal pin the gate and diffusion area of the cells on its net, so that your
antenna check sees them. Of the 762 signal pins of rebuild-18's abstract, 35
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
1.118 to 1.126 times longer at the slow corner, and the setup and hold arcs
0.171 ns and 0.230 ns larger on average, over 2,026 arcs (rebuild-18,
``model`` in ``runs/handoff_figures.txt``).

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
input checks. On rebuild-18 no two outputs share a net (``apb_prdata[31]``
and ``scan_out[7]`` carry the same signal through separate output buffers),
so each output was measured alone.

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
  and the netlist with supplies differs from it only by fill and decap
  cells.
* A wrapper that holds the block as a macro of its abstract and models is
  timed in OpenROAD against the plain SDC of each mode and corner. Each
  port's setup and hold slack is compared with the block's flat timing
  (``akita_cca.v``, the SPEF, the graded Liberty and the project's SDC, in
  OpenSTA), whose sessions also link the netlist against the Liberty with no
  cell missing. In shift mode only the scan ports are compared, since the
  models are of the functional mode.

The model and flat slacks must agree within 30 ps, which is 0.4% of the
7.5 ns period. It covers these differences, which were measured on run
final-1 and have not been measured again on rebuild-18:

* The check arcs are scalars, taken at one input transition.
* The scaled Liberty copies make the clock insertion delay up to 20 ps (about
  1%) longer at the slow corner than ``set_timing_derate`` does, because the
  delay calculator sees a scaled delay table beside an unscaled slew table.
* The checks lack the 5% net derate on the short input wires.
* The plain SDC and the flat run may pick different registers nearest the
  mean arrival, 7 ps apart at the slow corner.

On the views of rebuild-18, in ``build/flow/handoff``, the check passed. It
compared 1,448 port slacks in the functional mode and 34 in shift mode at each
corner. The 35 inputs that reach no cell have no path and are left out. The
table gives the largest differences, model minus flat, with the port where
each occurred.

.. list-table:: Worst model-minus-flat slack on rebuild-18 (ns, from ``handoff_views``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.015 (``apb_penable``)
     - -0.007 (``hall_in_data[126]``)
   * - func
     - typical
     - +0.011 (``hall_in_data[107]``)
     - +0.003 (``scan_en``)
   * - func
     - fast
     - +0.008 (``hall_in_data[98]``)
     - +0.002 (``scan_out[3]``)
   * - shift
     - slow
     - +0.006 (``scan_in[0]``)
     - -0.004 (``scan_in[1]``)
   * - shift
     - typical
     - +0.009 (``scan_in[0]``)
     - +0.003 (``scan_en``)
   * - shift
     - fast
     - +0.006 (``scan_in[1]``)
     - +0.002 (``scan_out[3]``)

On the views of run final-1, a copy in which ``gate_cmd[17]`` was moved one
Metal3 track south in the abstract
(``tests/cases/handoff_views/move_pin.py``) failed with two lines, against the
GDS and against the pin table. Sign-off plants the same fault in its release
run (``handoff_views_moved_pin``), and the check caught it there on the views
of rebuild-18.

The check does not compare the GDS with the netlist, which sign-off's LVS
covers, and no LVS deck, SPEF reader or timer of a real chip has read the
views yet.
