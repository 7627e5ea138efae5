Implementation flow
===================

Akita-CCA is implemented by a small Tcl flow that calls Yosys and OpenROAD
directly. The flow library in ``flow/lib`` holds one script for each stage,
and ``flow/akita_cca`` holds the block's own settings, floorplan, power grid
and clock files. Make drives the stages and pins every tool to 4 threads, so
that a run repeats exactly.

Running the flow
----------------

From the repository root, ``make`` builds every result from the committed
files, through placement and the floorplan check. ``make ci-flow`` runs the
same stages and the checks that CI needs. Single stages are ``make grade``,
``make synth``, ``make floorplan``, ``make pdn`` and ``make place``.

Results go to ``build/flow`` (``BUILD_DIR``), and the graded kit views to
``build/flow/grade``. The design is read from ``design.json``
(``DESIGN_JSON``), which names the top level and its files in order.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Grade
     - ``scripts/grade/grade.py``
     - ``grade/grade.tcl``, ``grade/clock_ndr.tcl``, ``grade/lib/*.lib``
   * - Synthesis
     - ``flow/lib/synth.tcl``, ``flow/lib/synth_db.tcl``
     - ``1_synth.v``, ``1_synth.odb``
   * - Floorplan and scan flops
     - ``flow/lib/floorplan.tcl``, ``flow/akita_cca/floorplan.tcl``
     - ``2_floorplan.odb``
   * - Power grid
     - ``flow/lib/pdn.tcl``, ``flow/akita_cca/power.tcl``
     - ``3_pdn.odb``
   * - Placement and scan chains
     - ``flow/lib/place.tcl``, ``flow/lib/scan.tcl``
     - ``4_1_global.odb``, ``4_place.odb``, ``scan_chains.txt``
   * - Checks
     - ``flow/lib/check_design.tcl``, ``scripts/check_floorplan.tcl``
     - ``reports/checks.txt``

A stage is redone when the content of its inputs changes, not their dates.
Each stage has a stamp under ``stamps/`` that holds the SHA-256 of every
input file and the tool versions. Make recomputes it on every run and
rewrites it only when it differs, so touching a file rebuilds nothing, while
an edit rebuilds the stage and every stage whose inputs then change.

Each OpenROAD session prints its progress as ``flow:`` lines with the elapsed
time, and the stages write their figures to ``reports/synth_summary.txt``,
``reports/floorplan_size.txt``, ``reports/floorplan_bands.txt`` and
``reports/place_summary.txt``.

Grade
-----

``scripts/grade/grade.py`` derives the graded views from the installed kit
at build time and only tightens.

.. list-table::
   :header-rows: 1

   * - Item
     - Graded value
     - Source
   * - Late cell derate
     - 1.1235
     - 5% OCV times 7% aging
   * - Early cell derate
     - 0.95
     - 5% OCV
   * - Net derates, late and early
     - 1.05 and 0.95
     - 5% OCV
   * - Data transition
     - 0.8 ns
     - Liberty copies clamped, kit value 2.5074 ns (cells)
   * - Clock transition
     - 0.4 ns
     - ``set_max_transition -clock_path``
   * - Clock rule on Metal4 and Metal5
     - width 0.40 um, spacing 0.42 um
     - twice the technology LEF's 0.20 um and 0.21 um

The derates and transition limits go to ``grade.tcl``, which both SDC files
source, and the clock rule goes to ``clock_ndr.tcl`` for the clock tree. The
Liberty copies of the standard cells and of the SRAM at the slow, typical and
fast corners keep every table and lower each ``max_transition`` above 0.8 ns
to 0.8 ns. The script compares every value it writes with the kit's and
fails if one is looser, so a run prints one line per view with the number of
limits read, clamped and loosened (always 0).

Constraints
-----------

``constraints/akita_cca_func.sdc`` and ``constraints/akita_cca_shift.sdc``
are arranged by clock and then by interface. Clock names are the port names.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - clk_core
     - clk_apb
     - Setup uncertainty
   * - func
     - test_mode 0, scan_en 0
     - 7.5 ns
     - 20 ns
     - 0.225 ns and 0.6 ns
   * - shift
     - test_mode 1, scan_en 1
     - 40 ns
     - 40 ns
     - 1.2 ns

Hold uncertainty is 0.05 ns everywhere. Every input is driven by
``sg13g2_buf_4`` and every output drives 10 fF. Port delays count from the
mean clock arrival (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``), with
minimum delays of 0 ns. Chains 0 to 6 shift on clk_core and chain 7 on
clk_apb, so ``scan_in[7]`` and ``scan_out[7]`` are budgeted against clk_apb.

The two clocks are never timed against each other. Both directions keep
``set_max_delay -ignore_clock_latency 7.5`` with ``set_false_path -hold``,
and so do ``rst_core_n`` and ``rst_apb_n``. There is no other exception.

The flow reads the functional SDC and then removes the case analysis on
``scan_en`` and ``test_mode``, so that repair buffers the scan enable and
sees the shift paths. The checks read each mode's file as written.

Synthesis
---------

Yosys reads the files of ``design.json`` with ``read_slang`` and keeps the
hierarchy through the coarse passes, so that flattening leaves every cell
with its instance path as a prefix (``u_sram_cov.u_macro``,
``u_hall.stage1_data[5]``). The SRAM is a black box from the kit's Liberty.
Flops map to reset flops with a scan twin, and the script stops on any
latch. ABC maps for delay at 7.5 ns with ``strash; dch; map -B 0.9`` and
sizing, without adder cells. The summary gives cells, flops and area, and
the same without the buffers that ABC inserts, because the floorplan stage
removes them and placement repair adds back only those it needs.

Floorplan
---------

The die is a 1.4 to 1 rectangle with its long side east-west. The core is
sized in ``flow/lib/floorplan.tcl`` from the netlist after scan replacement,
so that standard cells and macros fill 52% of it:

.. math::

   A_{core} = \frac{A_{cells} + A_{SRAM}}{0.52}

The core sits inside the die with a margin of 15.36 um (32 sites) east and
west and 15.12 um (4 rows) north and south, which leaves room for the pins.
With margins :math:`m_x` and :math:`m_y`, the die ratio gives
:math:`W_{core} = 1.4 H_{core} + 2(1.4 m_y - m_x)`, and the core height is
the positive root of

.. math::

   1.4 H^2 + 2(1.4 m_y - m_x) H - A_{core} = 0

rounded to whole rows of 3.78 um. The die width is then rounded to whole
sites of 0.48 um. The script writes every term to
``reports/floorplan_size.txt``.

On the plan's estimate of 0.62 mm2 of cells, the eight SRAMs add
8 x 784.48 x 64.36 = 403,913 um2, the core needs 1,969,064 um2, and the
result is a core of 1,668.00 x 1,183.14 um in a die of 1,698.72 x
1,213.38 um (ratio 1.39999, 51.9% used). The build repeats this on the
synthesized netlist, whose figures replace the estimate.

The core is split into bands from west to east. The SRAM column is the
macro width plus 7.56 um on each side, and the corridor is 100 um wide. The
rest is shared between the control band and the PWM band in the plan's
ratio of 440 to 260.

.. list-table:: Bands on the plan's estimate
   :header-rows: 1

   * - Band
     - Width
     - Contents
   * - Control
     - 482.88 um
     - APB, registers, sample and reference input, sequencer, loop
   * - SRAM column
     - 799.60 um
     - four SRAM pairs from the south edge, estimator to the north
   * - Corridor
     - 100.00 um
     - Hall pass-through, clock spine, no macro
   * - PWM
     - 285.52 um
     - carrier, group rows, gate command flops at the east pins

The SRAM pairs are stacked from the south edge of the core. Each pair has
its upper SRAM in N and its lower one in FS, so both pin edges face a shared
75 um channel and the backs of neighbouring pairs abut. A pair is
2 x 64.36 + 75 = 203.72 um tall, and the stack 814.88 um, which leaves about
368 um north of it for the estimator.

.. list-table:: SRAM stack, north to south
   :header-rows: 1

   * - Pair
     - Upper (N)
     - Lower (FS)
   * - 1
     - ``u_sram_cov``
     - ``u_sram_param``
   * - 2
     - ``u_sram_regr``
     - ``u_sram_loop``
   * - 3
     - ``u_sram_gain``
     - ``u_sram_coup``
   * - 4
     - ``u_sram_ref0``
     - ``u_sram_ref1``

Rows are cut around each SRAM with a keep-out of 5 um at its ends and
1.89 um (half a row) along its long edges, so the capture registers can
still sit right beside the pins. The channels carry no placement blockage,
because the detailed placer treats a partial blockage as a full one and then
cannot legalize the channel registers.

Pins are placed by script on Metal3 on the west and east edges and on
Metal2 and Metal4, alternately, on the north and south edges.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - West, north to south
     - APB, scan and test, clk_apb, clk_core, rst_apb_n, rst_core_n,
       carrier_sync, samples, references
   * - East, north to south
     - ``gate_cmd[0]`` to ``gate_cmd[255]``, 32 bits for each PWM group
   * - North
     - ``hall_in_valid``, ``hall_in_data[0]`` to ``[127]``, in the corridor
   * - South
     - ``hall_out_valid``, ``hall_out_data[0]`` to ``[127]``, at the same x

The west and east pins are spread evenly over the core height. The Hall pins
are 0.48 um apart, centred in the corridor, and each output bit sits at the
x of its input bit. Three groups of flops are fixed by their pins before
global placement and released for legalization after repair: the 256 gate
command flops on the row of their east pin, the Hall first stage five to a
row below the north pins, and the Hall second stage above the south pins.
No region constraint is used, since the global placer failed on regions
along the core edge, and a region for the estimator left cells that the
detailed placer could not move out of it.

Power grid
----------

The grid in ``flow/akita_cca/power.tcl`` has Metal1 rails, TopMetal1 straps
running north-south (4 um wide, VDD and VSS every 75.6 um), and Metal5
straps running east-west (2.2 um wide, VDD and VSS every 52.92 um). The
TopMetal1 straps are the block's supply pins, and no TopMetal2 is drawn.
Every SRAM gets its own Metal5 straps (2 um wide, one every 10 um) across
its Metal4 pins, joined to VDD!, VDDARRAY! and VSS! and to TopMetal1.

Metal1 and Metal5 both run east-west here, so the rails reach the grid
through via stacks to TopMetal1. OpenROAD's grid generator drops those
stacks near a Metal5 strap of the same grid and then fails to repair the
rails, so the Metal5 straps are drawn by the script after the grid is built,
between two rails and broken around each SRAM and its keep-out, and then
joined to TopMetal1. Over the SRAM column the grid takes under a third of the
Metal5 tracks, which the floorplan check measures.

Placement and scan
------------------

Global placement is timing driven at a target density of 0.62. Tie cells
are then split so that each load has its own, and the scan chains are
stitched on the placed flops. Every flop was replaced by its scan twin in
the floorplan stage (``scan_replace``), because that command fails once the
power grid exists. Design repair and detailed placement follow, and the
stage ends with a slow-corner timing report with ideal clocks, the grade's
derates and the uncertainty (``reports/place_timing.rpt``: worst slack,
TNS, the 20 worst paths, slew, capacitance and fanout violators, cell
usage).

``flow/lib/scan.tcl`` finds each flop's clock by tracing its clock pin
through buffers and clock gates to a port. The clk_core flops are split
into seven bands of equal count from north to south, and the clk_apb flops
form chain 7. Each chain runs east along the upper half of its band and back
west along the lower half, from ``scan_in[N]`` to ``scan_out[N]`` on the west
edge. A chain that would end on a synchronizer's first stage (a flop named
``*sync_stage1*``, or one loaded from a tie cell or from another clock
domain) has its last flop swapped with the nearest one that is not.

``scan_chains.txt`` lists the chains in shift order for the scan-shift
simulation. A line ``chain ID CLOCK SCAN_IN SCAN_OUT LENGTH`` starts each
chain and is followed by one flop instance per line, the one nearest
``scan_in`` first.

Checks
------

``make ci-flow`` fails on any of these, read from the placed database:

* an unconstrained endpoint in either mode (``check_setup``),
* a warning or error from the timer while it reads either SDC file, which
  is how a name that matches nothing shows,
* a macro off the manufacturing grid, outside the core, overlapping another,
  not fixed, or in another orientation than planned,
* a supply pin without a net, or a supply net that ``check_power_grid``
  finds broken.

``scripts/check_floorplan.tcl`` then holds the placed design and the flow
settings to the floorplan and scan targets. It prints one ``check:`` line
for each and exits with an error on any ``FAIL``.

.. list-table::
   :header-rows: 1

   * - Target
     - Pass condition
   * - Utilization
     - cells and macros over the core within 0.52 +/- 0.03, placement repair
       buffers left out and reported beside it
   * - Outline
     - die ratio 1.4 +/- 0.005, long side east-west
   * - Macros
     - order and orientation north to south as planned, 75 um channel in
       each pair, backs abutting
   * - Keep-outs
     - no cell inside 5 um (ends) or 1.89 um (long edges) of a macro
   * - Pins
     - every signal pin on its interface's edge and on Metal1 to Metal5,
       west groups in order, gate commands north to south, Hall bits aligned
       east of the SRAM column
   * - Supply
     - supply pins on TopMetal1 only, no TopMetal2, at most a third of the
       Metal5 tracks over the SRAM column
   * - Routing layers
     - signals and clocks on Metal1 to Metal5
   * - Scan
     - eight chains, the seven clk_core chains within 10% of each other,
       each chain in one domain and connected from its scan input to its
       scan output, no chain ending on a synchronizer's first stage, every
       scan flop on a chain

You can point the check at another database and chain file with
``CHECK_DB`` and ``CHECK_CHAINS``. It was seen to fail on a scratch copy of
the placed database under ``build/`` in which ``u_sram_loop`` was turned from
FS to N. The script exited with an error after four ``FAIL`` lines: the
macro order and orientation, the channels below ``u_sram_loop`` and
``u_sram_regr``, and the cells that the turned SRAM then covered.
