Implementation flow
===================

Akita-CCA is implemented by a small Tcl flow that calls Yosys and OpenROAD
directly. The flow library in ``flow/lib`` holds one script for each stage,
and ``flow/akita_cca`` holds the block's own settings, floorplan, power grid
and clock files. Make drives the stages and pins every tool to 4 threads,
and detailed routing to 8, so that a run repeats exactly.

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
   * - Clock tree and timing repair
     - ``flow/lib/cts.tcl``, ``flow/akita_cca/clock_tree.tcl``
     - ``5_1_tree.odb``, ``5_cts.odb``
   * - Global routing, antennas and fill
     - ``flow/lib/global_route.tcl``
     - ``6_1_global_route.odb``
   * - Detailed routing
     - ``flow/lib/route.tcl``, ``flow/lib/extract.tcl``
     - ``6_2_route.odb``, ``6_2_route_{typ,slow,fast}.spef``
   * - Timing and antenna ECO
     - ``flow/lib/eco.tcl``
     - ``6_3_eco.odb``
   * - Final layout
     - ``flow/lib/finish.tcl``, ``flow/lib/extract.tcl``,
       ``flow/lib/stream_gds.py``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``,
       ``6_final_{typ,slow,fast}.spef``, ``6_final.gds``
   * - Hand-off views
     - ``flow/lib/handoff.tcl``, one session a corner
     - ``handoff/``: GDS, LEF, netlist, SPEF and Liberty of each corner,
       both SDC files

A stage is redone when the content of its inputs changes, not their dates.
Each stage has a stamp under ``stamps/`` that holds the SHA-256 of every
input file and the tool versions. Make recomputes it on every run and
rewrites it only when it differs, so touching a file rebuilds nothing, while
an edit rebuilds the stage and every stage whose inputs then change.

Each OpenROAD session prints its progress as ``flow:`` lines with the elapsed
time, and the stages write their figures to ``reports/synth_summary.txt``,
``reports/floorplan_size.txt``, ``reports/floorplan_bands.txt`` and
``reports/place_summary.txt``.

The back-end stages follow placement: ``make cts``, ``make global-route``,
``make route``, ``make eco``, ``make final`` and ``make handoff``. Each starts from the database of the stage
before it and saves its own, so an edit of the routing script reruns routing
and what follows, never the tree. They load the slow and the fast corner of the
graded views together, and each writes ``reports/STAGE_summary.txt`` (worst
and total setup and hold slack at both corners, cell count, utilization, run
time and the stage's own figures) and ``reports/STAGE_timing.rpt``. To keep a
trial apart from the main results, give it its own directory, for example
``make BUILD_DIR=build/trial route``.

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

Wire estimates
~~~~~~~~~~~~~~

Placement, the tree and global routing judge wires by per-unit-length
resistance and capacitance (``flow/lib/parasitics.tcl``). The values are
fitted by least squares to the flow's own extraction of run rebuild-2's
routed layout: ``scripts/layer_lengths.tcl`` writes each routed net's length
per layer and its via count, and ``scripts/fit_layer_rc.py`` fits the
extracted wire capacitance and resistance of the 35,444 signal nets of 20 um
or more against them (median error 10%), and those of the 483 clock-rule nets
apart.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted R (ohm/um)
     - Fitted C (fF/um)
     - Earlier estimate R
     - Earlier estimate C
   * - Metal2
     - 0.441
     - 0.167
     - 2.535
     - 0.169
   * - Metal3
     - 0.441
     - 0.185
     - 1.543
     - 0.183
   * - Metal4
     - 0.437
     - 0.177
     - 0.631
     - 0.166
   * - Metal5
     - 0.440
     - 0.193
     - 0.684
     - 0.086
   * - Clock rule, Metal4 and Metal5
     - 0.44
     - 0.121
     - 0.684
     - 0.086

The earlier values, taken from OpenROAD-flow-scripts, put Metal5 at half its
extracted capacitance. Nets that cross the SRAM column run there, so repair
on the global routes sized their drivers for half the load: rebuild-2 came
out of the detailed router with 476 slew misses at the slow corner (up to 2.0
ns on ``sg13g2_buf_1`` fanout buffers in the column) and 0.68 ns worse in
setup than on the global routes. Capacitance is scaled by 1.12 at the slow
corner and 0.88 at the fast one, as extraction and sign-off scale it; a
session that reads only the slow views takes the slow value. Vias count 20
ohm, as the extraction sets them.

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

The die is a 1.4 to 1 rectangle with its long side east-west, fixed at RTL
freeze (commit 26c7892) at 2,042.88 x 1,459.08 um (2.981 mm2) in
``flow/akita_cca/setup.tcl``. It was sized on the frozen netlist after scan
replacement, so that standard cells and macros fill 52% of the core:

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
sites of 0.48 um.

On the frozen netlist the cells take 1,088,883 um2 after scan replacement
and the eight SRAMs 8 x 784.48 x 64.36 = 403,913 um2. The core is
2,012.16 x 1,428.84 um, the die ratio 1.4001, and the utilization 51.92%.
``flow/lib/floorplan.tcl`` now measures the netlist on the fixed outline,
writes every term and the outline that 52% would give to
``reports/floorplan_size.txt``, and stops if the utilization leaves
52 +/- 3%. The plan's estimate of 0.62 mm2 of cells would have given a core
of 1,668.00 x 1,183.14 um.

The core is split into bands from west to east. The SRAM column is the
macro width plus 7.56 um on each side, and the corridor is 100 um wide. The
rest is shared between the control band and the PWM band in the plan's
ratio of 440 to 260, with the control band rounded to whole sites.

.. list-table:: Bands on the fixed core (2,012.16 x 1,428.84 um)
   :header-rows: 1

   * - Band
     - Width
     - Contents
   * - Control
     - 699.36 um
     - APB, registers, sample and reference input, sequencer, loop
   * - SRAM column
     - 799.60 um
     - four SRAM pairs from the south edge, estimator to the north
   * - Corridor
     - 100.00 um
     - Hall pass-through, clock spine, no macro
   * - PWM
     - 413.20 um
     - carrier, group rows, gate command flops at the east pins

The SRAM pairs are stacked from the south edge of the core. Each pair has
its upper SRAM in N and its lower one in FS, so both pin edges face a shared
75 um channel. The backs of neighbouring pairs stand one row (3.78 um)
apart. The plan had them abut, but the kit's deck marks abutted SRAMs with
M2.b (3,864 markers along the shared edges) and NW.b1 (774) in the first
routed GDS (run full-1). Sign-off's drc check leaves these markers out of
its count, since they lie just inside the SRAM outlines, but they stand
between two SRAM layouts and are kept out by the gap. A pair is 2 x 64.36 + 75 = 203.72 um tall, and the stack
814.88 + 3 x 3.78 = 826.22 um, which leaves 602.62 um of the core height
north of it for the estimator.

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
2.42 um along its long edges, so the capture registers can still sit right
beside the pins. The long-edge keep-out comes from the kit's NW.b1 rule: the
SRAM's N-well reaches 0.225 um past its pin edge and a cell's 0.39 um past its
row, and N-wells of different nets need 1.8 um between them, so a row whose
N-well faces the SRAM must end 2.415 um or more from it. At 1.89 um the top
row of the northern channel ended 2.08 um from the SRAM and left one NW.b1
marker along the SRAM's whole width (runs rebuild-2 and eco-3). The channels carry no placement blockage,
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

Global placement is timing driven at a target density of 0.62. The SRAM
channels are kept for the cells of the two wrappers (``u_sram_*``) of their
pair. Any other cell in a channel has nets that leave it to the north or the
south, and those can only pass an SRAM around its ends, because the SRAM
blocks Metal1 to Metal4 and Metal5 runs east-west. A first global placement,
by wire length only, finds where the wrapper cells want to be. Each wrapper
cell is then moved into its own channel, clear of the half-row keep-outs, and
fixed there, and a soft placement blockage is put over each channel. The
timing-driven global placement that follows keeps all other cells out of the
channels. The blockages are removed again before legalization, so that the
buffers of the tree and of later repairs can still stand in a channel. Exclusive regions for the
channels were tried first, and the global placer stopped on them with
GPL-0307 (divergence), because the sparse channel regions had converged long
before the rest of the core.

With the wrappers fixed, the stage ends at -1.561 ns of worst slack with ideal
clocks (TNS -41.06 ns, 79,247 cells, utilization 0.572, 491 s), against
+0.031 ns when the channels were left open. The failing paths end at the
write data registers in the channels, through ``sg13g2_buf_1`` buffers from
design repair, and setup repair after the tree closes them.

Tie cells are then split so that each load has its own, and the scan chains are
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

Clock tree
----------

The core clock is built as a trunk with spines, taps and leaf trees, by
``flow/akita_cca/clock_tree.tcl``. The script finds the SRAM column, its
channels and the bands from the placed macros, sorts the register clock pins
of ``clk_core`` by band, and then places and connects the upper levels itself.

* A ``sg13g2_buf_16`` root sits beside the ``clk_core`` pin on the west edge.
* The root drives the trunk, a Metal5 net that runs east at the height of
  the ``clk_core`` pin, near the middle of the die. Its loads are one
  ``sg13g2_buf_16`` spine driver for each band spine and for the SRAM column,
  placed at mid-height, and the gate drivers.
* Each spine driver feeds a Metal4 spine running north and south. The control
  band has two spines, at a quarter and three quarters of its width, and the
  corridor and the PWM band one each, in their middle. Taps
  (``sg13g2_buf_8``) hang on each spine, one for each group of about 250
  registers, with the groups split from south to north by count.
* The column spine runs along the west edge of the SRAM column, beside the
  SRAMs, where Metal4 is free. Each channel has its tap and its SRAM buffer at
  its west end, and their nets run east along the channel on Metal5. Taps in
  the middle of the channels were tried first, and the spine's Steiner tree
  then ran straight across the SRAMs, which global routing cannot follow.
* The registers north of the SRAM stack are fed by two branch taps of the
  corridor spine.
* Each clock gate (``sg13g2_slgcp_1`` in ``cca_clock_gate``) is moved to the
  middle of its registers and drives one ``sg13g2_buf_8`` beside it. The gates
  west and east of the column's middle hang on three gate drivers on the
  trunk.
* The loop datapath gate, whose 2,249 registers spread over every band, is
  a spine gate (``clock_spine_gates`` in ``clock_tree.tcl``), since the trunk
  has no free load for another gate driver. Its registers are sorted by band
  and split into groups of about 250 from south to north, like the taps'.
  Each group gets its own copy of the gate, placed on the band's spine where
  a tap would stand, with the same enable and test enable, and a
  ``sg13g2_buf_8`` gate buffer beside it, which the tree builder takes as a
  leaf root. The groups north of the SRAMs hang on the corridor spine beside
  the branch taps. Spine gates and taps share the spine's 8 loads, and the
  script stops if a spine would drive more, or if a gated register sits in
  an SRAM channel, whose spine is full. Run g-1 gave 11 groups: 2 on control0
  beside 4 taps, 5 on control1 beside 3 taps, 2 on the corridor spine beside
  2 taps and 2 branch taps, and 2 on the PWM spine beside 3 taps.
* The trunk is repeated every 450 um east of the root, and each spine every
  450 um north and south of its driver, with ``sg13g2_buf_16`` repeaters on
  the net's own line. Each load moves to the repeater of its own segment, so
  no driver in the upper levels sees more than about 450 um of wire on either
  side of the repeater along the net's own axis (loads off that axis, such as
  the branch taps of the corridor, add their distance). Without repeaters the
  root drove 2 mm of Metal5 and its far loads saw 0.54 ns of slew at the slow
  corner (run final-1), against the 0.4 ns limit.
* ``clk_apb`` gets a ``sg13g2_buf_8`` root beside its pin and a small tree in
  the control band.

OpenROAD's tree builder then builds the leaf level below each tap, each gate
buffer and the APB root (46 nets), and nothing above it. Its clusters hold at
most 8 sinks, because the Liberty fanout limit of 8 also binds clock nets, and
every level of the trunk above has at most 8 loads. The script stops if the
trunk or the column spine would drive more. The builder's buffers stand at
most 200 um apart.

The builder does not hold its own upper levels to 8 loads: in the corridor,
whose registers lie in a narrow strip, it gave three leaf-tree roots 32 loads
each (run final-1). After the builder, ``split_clock_fanout`` therefore
splits every clock net with more than 8 loads. It groups the loads along the
longer side of their spread, at most 8 to a group, and gives each group a
buffer of the driver's own kind at its centre. The extra level sits under one
tap, so the group balancing below takes it into account.

.. list-table:: Tree on the placed design (run ck-2)
   :header-rows: 1

   * - Level
     - Cells
     - Loads
   * - Root
     - 1
     - trunk
   * - Trunk, repeated every 450 um
     - 4 repeaters
     - 6 spine drivers and 3 gate drivers
   * - Spines and column branches
     - 28 taps, 4 SRAM buffers, 17 clock gates
     - 187 to 274 registers per tap, 2 SRAMs per buffer
   * - Leaf trees
     - placed by the tree builder
     - at most 8 pins per net

The tree builder moves each tap to the middle of its sinks, which would take
the channel taps back from the column's west mouth into the channels. The
script therefore notes where it placed every upper-level cell and puts them
back after the builder. The builder also leaves a few registers on nets that
drive its own buffers, where they arrive up to 0.25 ns before their group
and the clock rule cannot apply. ``lower_register_sinks`` moves such
registers onto a new ``sg13g2_buf_4`` leaf buffer of their own (24 registers
on 19 nets in run ck-2). Where a group's registers are sparse, the builder
can also leave a register far from its leaf buffer: two loop registers in
the corridor's loop-gate group sat about 600 um from it and reached 272 ps
of clock slew at the typical corner on the routed layout of trial g-6.
``split_clock_span`` therefore gives the register sinks of a leaf net that
lie more than 200 um from its driver a ``sg13g2_buf_8`` of their own at
their centre. Its gate area (0.7254 um2, against 0.3146 um2 for
``sg13g2_buf_4``) carries the Metal4 column of the spine above it under the
antenna rule (run rebuild-16). The new buffer is a sibling of the leaf buffer, fed from the
leaf buffer's own input net, so the far sinks keep their level; only where
the leaf net's driver is not a buffer, or its input net already has eight
loads, is it fed from the leaf net, and the near sinks then get a buffer of
their own too. Where every sink of a leaf buffer is far, the leaf buffer
itself is moved to their centre, because a sibling would leave it with no
load. A first version fed it from the leaf net beside the
registers: that net then drove a buffer and registers, so the corrected
``clock_trunk`` walk would count it above the leaf level while the tree
stage, which puts the clock rule only on nets that drive clock-passing cells
alone, left it without the rule, and the check would have failed on every
split net. ``check_clock_levels`` (``flow/lib/clock_levels.tcl``) now stops
the tree stage, naming the net, on any clock net that drives both
clock-passing cells and other loads, or that has a driver and no load,
after the splits and again before the rule goes on.
``tests/cases/clock_levels/bad_net.tcl`` hangs a buffer on a leaf net of
the tree database (``fault=mixed``) or takes every load off one
(``fault=unloaded``), and each shows the check failing. An unloaded net
would take the clock rule and stop the clock pass with a net that has
nothing to route. In run grt-sib, all
10 split nets of g-1's placement got a sibling.

The bands and the gated groups do not come out equal, because a gated group
has the gate and its buffer in front of its leaf tree and the repeaters add
stages towards the east. The script therefore measures the mean latency of
each group at the slow corner and puts ``sg13g2_buf_2`` cells in front of the
early groups, one for each 0.12 ns that the group lies below the latest one,
and repeats this until no group is 0.12 ns early (``balance_clock_groups`` in
``clock_tree.tcl``). The delay that every group below one spine or gate
driver needs goes in front of that driver, and only the rest in front of each
tap or gate. Delay below the branch point of a path between two taps is
charged with the derate on one side only: with per-tap cells alone, 126
cells were needed and one path between two control taps lost 0.31 ns to it
(run ck-1). With shared cells, 53 cells were added, 14 of them in front of
drivers, and the latest group mean is 1.719 ns (run ck-2).

The tree is balanced on the clock-rule estimate, while the routed leaf nets run on
the lower layers and around the SRAMs. The global-route stage therefore
measures the groups again on the global routes (see `Routing`_).

Every register clock pin must have a slew of at most 0.2 ns at the slow corner,
which leaves room below the 150 ps typical limit of sign-off. The script
upsizes the driver of any pin above it, and found none on the placed design
(worst 0.13 ns). The nets above the leaf level keep the grade's limit of
0.4 ns.

``reports/clock_latency.txt`` lists the smallest, mean and largest latency of
the registers below each tap, gate buffer and SRAM buffer at the slow corner.

Clock rule
~~~~~~~~~~

Every clock net that drives no register or SRAM clock pin gets the grade's
double width and spacing on Metal4 and Metal5 (0.40 um and 0.42 um), and is
routed on those two layers only. The rule is made in ``cts.tcl`` from the
values in ``grade/clock_ndr.tcl``, because the grade writes
``-width {Metal4:0.4 Metal5:0.4}``, which ``create_ndr`` reads as a layer
range and ignores (ODB-1009). The form ``{Metal4:Metal5 0.4}`` gives both
layers the width. The layers are set with ``set_routing_layers -clock``,
which the global router applies only to clock nets that drive no register,
so the leaf nets keep Metal2 to Metal5. On the placed design 560 nets carry the
rule.

Global routing gives each pin of such a net a whole routing cell (7.2 um
square) on Metal1 to Metal3, and a detailed router that may use those layers
joins neighbouring clock cells on Metal2 and Metal3 instead of climbing to
Metal4 (1,003 segments beyond the 2 um pin allowance of ``clock_trunk`` on
run final-1). Three fixes that only steered the router left the class in
place: the layer range and rule alone, guides cut to 1 um around each pin
(359 segments on rebuild-2, 324 on rebuild-6), and two free sites beside
every clock cell (340 on rebuild-3, taken out again because the padding
failed ``check_placement`` in the ECO).

The clock-rule nets are therefore routed in a pass of their own, before the
signals, in which the router cannot use the lower layers
(``flow/lib/clock_route.tcl``). The pass holds every other net: each is made
a special net, and its route guides are kept aside, because the router stops
on guides of a special net (DRT-0218). It lifts every guide of the clock-rule
nets below Metal4 onto Metal4 and Metal5 and routes with the signal range set
to Metal4 and Metal5 and ``detailed_route -via_access_layer Metal1``. Each pin
is then reached by a via stack from its Metal1 shape (Metal3 for the clock
ports), and the router adds the Metal2 and Metal3 patches that each stack
needs for the layers' minimum area. On rebuild-6's tree and global routes the
pass left no segment off Metal4 and Metal5 and no router marker (run
trunk-2), while Metal2 and Metal3 kept open only in windows of 1.2 um around
the clock pins still let the router join neighbouring pins 44 times (run
trunk-1). You can repeat both trials with ``scripts/clock_only_route.tcl``.

Because the via stack joins each gate to the whole Metal4 and Metal5 route,
the long spines break the antenna rule (four nets in run trunk-2). The same
pass checks the antennas with the other nets still held, puts
``sg13g2_antennanp`` diodes on the violating clock-rule nets and routes those
nets again, for up to three rounds. A diode protects a gate only if the
router joins it to the gate's wire below the violating layer, and on run
rebuild-16's first clock pass it joined each of three diodes to a 204 um
Metal4 column through a Metal5 jog, so the sibling buffer under the column
kept a Metal4 ratio of 260.97 (rule 200). The ECO, which holds the
clock-rule wires, then stopped on a diode for that net. The pass now stops
on any antenna violation left on a clock-rule net, and the far-sink
siblings are ``sg13g2_buf_8`` for their gate area (see Clock tree).

The signal pass holds the clock-rule nets in turn, so that the router routes
around them and cannot move them. Their Metal4 and Metal5 shapes are held
grown by 0.21 um on each side, the rule's spacing (0.42 um) less the layer's,
because the router keeps other nets only the LEF spacing away from a special
net. The wires go back to their nets once the route is done. The router
keeps what it read of the design from one call to the next within a session,
and a signal route after the clock route in one session stopped with
DRT-0218, so each pass runs in a session of its own (``ROUTE_PASS=clock``
and ``ROUTE_PASS=signal``).

The global router sees the rule-carrying nets without their rule in every
incremental session (``lift_clock_rules`` and ``restore_clock_rules`` in
``flow/akita_cca/clock.tcl``). With the rule it dropped the rule of a
congested net (GRT-0273) and then stopped with a heap underflow (GRT-0183):
in run rebuild-3 inside the ECO's antenna repair, and in run rebuild-4 in the
global-route stage's timing repair. The first global route keeps the rule,
and the rule is back before any detailed route.

SRAM clock
~~~~~~~~~~

The SRAM read path binds (5.46 ns clock to output at the slow corner, 6.1 ns
with the grade), and the SRAM inputs need up to 1.38 ns of hold at the slow
corner. A clock that reaches the SRAM earlier than the registers around it
helps both: the read data leaves earlier, and the input hold is measured from
an earlier edge. It costs the same time on the setup of the SRAM inputs.

The offset was taken from a first tree in which the SRAM clock pins were
sinks of the channel taps (``sram_clock_source leaf``), with buffers 100 um
apart. Moving the SRAM clock earlier by d raises the input hold and the read
capture setup by d and lowers the address and data setup by d. With 6.3 ns of
input setup against a 0.62 ns hold deficit, the earliest point in the column
is best, so each channel gets an SRAM buffer on the column spine, one level
above the channel tap (``sram_clock_source early``). The figures below are at
the slow corner with placement parasitics, before timing repair.

.. list-table:: SRAM clock offset
   :header-rows: 1

   * - Figure
     - First tree
     - Final tree
   * - SRAM clock pins
     - 0.91 to 0.93 ns
     - 0.76 to 0.78 ns
   * - Channel registers, mean of each tap
     - 1.41 to 1.44 ns
     - 1.60 to 1.63 ns
   * - Worst hold at an SRAM input, slow and fast
     - -0.62 and -0.32 ns
     - -0.075 and -0.071 ns
   * - Worst setup of a read capture register
     - +0.65 ns
     - +1.21 ns
   * - Worst setup at an SRAM input
     - +6.33 ns (address pins)
     - +5.41 ns

The final offset is about 0.85 ns. Hold repair covers the remaining 75 ps, and
after it the SRAM inputs have 0.108 ns of hold slack at the slow corner and
0.050 ns at the fast corner.

Timing repair
-------------

After the tree, ``cts.tcl`` sets ``clock_tree_built`` and reads the
constraints again, so that the port budgets count from the mean arrival of the
built tree, as sign-off's do. Clock wires keep the clock-rule nets' fitted
values (see `Wire estimates`_), and it then repairs setup
and hold with propagated clocks at the slow and the fast corner together. The
hold margin is 0.05 ns.

Repair runs with ``test_mode`` and ``scan_en`` at 0. Sign-off holds both pins
constant in each of its modes, so no path that starts at them is ever timed
there, while a free scan enable timed at 7.5 ns draws repair onto every scan
flop and clock gate (in a first run, setup repair started from -2.08 ns at the
test enable of a PWM clock gate). The scan inputs of the flops keep their hold checks in this
state (the repair log lists ``SCD`` endpoints), so the shift paths are
repaired with the rest. There is no second hold pass with both pins at 1,
because in that state the functional setup checks are off and hold repair
could delay functional paths unseen.

.. list-table:: Clock tree stage on the placed design
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Worst setup slack before repair
     - -1.770 ns (146 endpoints)
     -
   * - Worst setup slack
     - met (+0.003 ns at the end of repair)
     - met
   * - Worst hold slack
     - 0.079 ns
     - 0.049 ns
   * - Cells, utilization
     - 82,082, 0.603
     -
   * - Hold buffers
     - 869
     -
   * - Run time
     - 172 s
     -

Setup repair on that tree needed only 48 resized gates and 26 buffers. The
paths that failed before it ran from the sample counter to the write data
registers in the channels through buffers that placement had left at
``sg13g2_buf_1``.

Routing
-------

``global_route.tcl`` routes signals on Metal2 to Metal5, and the clock nets
above the leaf level on Metal4 and Metal5 (see `Clock rule`_). It reserves
40% of Metal2, 20% of Metal3, 15% of Metal4 and 5% of Metal5 for the
detailed router. About 270 nets leave each SRAM channel at its west mouth on
Metal3 and Metal5, and with 30% of Metal3 and 15% of Metal5 reserved the
mouths overflowed (see the table below). The tracks lie on the cell grid
(0.48 um across, 0.42 um up), as the floorplan stage laid them. The stage
writes ``reports/congestion.rpt``, and deletes an old one first, because the
router writes none when nothing overflows. If any overflow is left, it saves
``6_1_global_route_congested.odb`` for inspection, reports timing and stops
with an error, so that detailed routing never starts on an overflowed
design. Otherwise it measures the clock groups on the global routes
(``reports/clock_latency_routed.txt``). It then repairs slew, capacitance
and timing on the global-route parasitics (``repair_design``, then
``repair_timing`` as after the tree) and routes the changed nets again
incrementally. Setup repair here and in the ECO takes out no buffers
(``-skip_buffer_removal``). Inside the incremental session, taking a buffer
out of a large net reroutes the merged net, and a move that the resizer
rejects then undoes the router's guides one at a time: with the gated loop
datapath one endpoint held setup repair for over 40 minutes (runs g-1 and
g-4), and without buffer removal the repair took about two minutes (g-5). Design repair runs with the test controls free: with
``scan_en`` held at 0 it passed over the scan-enable tree, whose
``sg13g2_buf_1`` fanout buffers, sized on the placement estimate, reached 2.2
ns of slew on the routed layout of run rebuild-3. Setup repair can string dozens of ``rebuffer*`` cells in
series on a side branch and then fail on the path it made (run grt-5), so
``flow/lib/buffer_chains.tcl`` removes every run of six or more such cells
once the incremental session has ended, and a second session repairs design
rules, setup and hold again. Removed inside the session, the chain broke the
router's usage counts (GRT-0229). A chain that comes back stops the stage. The log prints the worst setup and hold slack of both corners
after each of these steps (``global route: after ...``). It then
repairs antennas with ``sg13g2_antennanp`` diodes and jumpers (five passes,
30% ratio margin), fills the rows with ``sg13g2_fill_*`` cells and no decap
cells, and reports timing on the global routes.

``route.tcl`` routes in detail in two sessions. The first routes the
clock-rule nets alone and protects them with diodes (Clock rule, above) and
writes ``6_2_clock_route.odb`` with ``reports/route_clock_summary.txt``. The
second routes the signals on Metal2 to Metal5 around the held clock wires,
with Metal1 for pin access only, writes ``6_2_route.odb`` and counts the
nets that break the antenna rule, which the ECO repairs. Its report adds the
router's markers (``reports/route_drc.rpt``) and the antenna count, with
timing on parasitics extracted with the kit's rules.

Global routing first failed with 11,712 overflow units, nearly all on
vertical edges over an SRAM, whose capacity is zero. The placer had filled
the channels with loop logic and with the repair buffers of nets that span
the column (3,368 other gates, 619 loop registers and 1,380 repair buffers
beside the wrapper cells), so that 183 to 326 nets had pins both north and
south of an SRAM within the column's width. Soft blockages over the whole
channels routed with no overflow, but pushed the wrapper registers out of
their channels. Setup on the global routes then fell to -3.19 ns, with one
detour net of 0.58 pF, and the read capture registers of ``u_sram_ref0`` saw
3.05 ns of clock latency against 1.66 ns at the loop registers they feed.

With the wrapper cells fixed in their channels during placement (see
`Placement and scan`_), the column below the stack holds 3,740 wrapper cells,
276 repair buffers and 11 other cells after placement. Nets with pins on both
sides of an SRAM within the column fell to at most 25, except at
``u_sram_cov``, where 233 nets run from the top channel to the area north of
the stack, which holds the estimator, and must pass the SRAM at its ends.

.. list-table:: Global routing runs on the placement with fixed wrappers
   :header-rows: 1

   * - Figure
     - Metal3 0.3, Metal5 0.15
     - Metal3 0.2, Metal5 0.05
   * - Overflow units (Metal2, 3, 4, 5)
     - 147 (11, 67, 5, 64)
     - 0
   * - Worst setup slack, slow, before repair
     - -2.296 ns
     - -2.475 ns
   * - Worst hold slack, slow and fast, before repair
     - 0.106 and -0.071 ns
     - -0.359 and -0.558 ns
   * - Run time of the router
     - 1,456 s
     - 206 s

In the first run every overflow lay at the west mouths of the four channels
(x 700 to 750 um) and at the east end of the ``u_sram_cov`` channel, on the
horizontal layers, and the router had relaxed the clock rule on
``clock_spine_column`` (GRT-0273) before it gave up. Its worst setup path
drove 0.215 pF from one ``sg13g2_a21oi_1`` in PWM group 5 (2.2 ns), a net
that design repair on the global routes would buffer, and launched from a
register clocked 0.32 ns later than the one that captured it.

With 20% of Metal3 and 5% of Metal5 reserved, the router finished with no
overflow and without extra passes or relaxed clock rules. On its routes the
clock groups spread from 1.51 to 1.75 ns at the slow corner, against 1.48 to
1.60 ns on the placement estimate. The channel taps were among the earliest
(1.52 to 1.59 ns), and the SRAM clock of the third channel
(``clock_sram2``) arrived at 1.05 ns against 0.78 to 0.82 ns for the other
three, which costs hold at those SRAM inputs. A rebalancing step on the
routes (``balance_clock_groups`` with 11 delay cells put in by odb inside an
incremental routing session) brought the groups to 1.61 to 1.75 ns and
raised the worst slow-corner hold from -0.359 to -0.268 ns and setup from
-2.475 to -2.381 ns. The ``repair_design`` that followed stopped with
EST-0104 (inconsistent parasitics state) in two runs, though, with and
without a fresh ``estimate_parasitics -global_routing`` in front of it, so
the step was taken out again and the stage only reports the groups.

The full stage then ran in 517 s. Design repair on the global routes took
the worst slow-corner setup from -2.475 to -1.186 ns, timing repair to
-0.026 ns (77 buffers, 175 resized gates, 13 hold buffers), and antenna
repair (181, 11 and 2 jumpers, 158, 19 and 3 diodes) left it at -0.065 ns.

.. list-table:: Global-route stage with fixed wrappers, after repair, antennas and fill
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Worst setup slack, total
     - -0.065 ns, -0.367 ns
     - met
   * - Worst hold slack, total
     - 0.103 ns, 0
     - -0.018 ns, -0.018 ns
   * - Overflow
     - 0
     -
   * - Cells, fill and diodes, utilization
     - 82,831, 118,977, 0.608
     -

The worst setup path runs from ``u_loop.valid[13]`` to the write data
register ``u_sram_regr.wdata_q[33]`` in its channel, and the one failing hold
check at the fast corner from ``u_sram_cov.rdata[63]`` to a limit register of
PWM group 5. Detailed routing has not been run on this result.


Final layout
------------

The ECO stage (``eco.tcl``) runs in three rounds. The first reads the route
stage's database and its SPEF of the slow, typical and fast corner, and each
later round the database of the round before and its extraction. Each round reads the
constraints again, so that the port budgets follow the extracted tree, and
takes the fill out. Each round first resizes for slew and capacitance
(``upsize_slow_drivers``): the driver of every net with a pin over 0.72 ns
(the limit less 10%) or over its capacitance limit takes the next size of its
family, for up to four passes, with the test controls free, because sign-off
counts the scan-enable tree in every mode. No buffer is inserted there:
design repair in the ECO saw its new nets without parasitics and put
``sg13g2_buf_1`` cells on nets that came out at 0.2 to 0.33 pF (runs
rebuild-2 and rebuild-3, where one such buffer took setup from +0.064 ns to
-1.334 ns). A resized driver keeps its net and the net's extracted
parasitics; on the routed layout of rebuild-3 the passes took the slew
misses from 149 to 1. The resized drivers' nets are then routed globally
again, because timing repair builds its buffer trees from the global routes
and stopped with RSZ-0074 on a resized driver's net in a trial without it.

Resizing cannot mend a pin whose slew comes from the wire itself. In
rebuild-4, ``net38135`` ran 2,900 um from an ``sg13g2_buf_16`` east of the
SRAM column down to the channel between the two lowest SRAMs, west through it
and up again to its three loads (1.239 ns at the slow corner), where the
pins' places suggest about 1,250 um; the flop ``u_sram_param.rdata[36]``, at
its largest size, drove ``mem_rdata[164]`` at 0.856 ns. After the resizing
passes, ``repeat_long_nets`` (``flow/lib/eco_repeaters.tcl``) takes each net
that still has a pin over 0.72 ns and at least 400 um of routed wire, reads
its routed path from the database as a graph (points joined along each
segment and through the pins' own shapes, since the router may reach a load
through an antenna diode's pin), walks the path from the driver to the
farthest pin over the limit, and puts an ``sg13g2_buf_8`` repeater
(``eco_N_repeater_M``) at the free place nearest to the middle of that path:
inside the core, at least 10 um from an SRAM and outside every hard placement
blockage. The repeater drives the loads behind that place. Shorter nets and
nets it cannot read are written to the log with their reason. Its report is
``reports/eco_N_repeaters.rpt``. A trial of the two rounds on rebuild-4's routed layout (run
eco-6, by hand with the script of 1b38f17 before its join through the pins'
shapes, so that it read ``mem_rdata[156]`` at 0.73 ns as not connected and
left it) put repeaters on both nets, 1,431
of 2,861 um and 583 of 1,165 um along their wires; the first round's
extraction had no slew miss at the 0.8 ns limit in the functional mode, and
``signoff run --only parasitics,slack,electrical,clocks,routing`` on its final
layout failed electrical only on the pending row that the 7 pins had needed
(setup +0.275 ns, hold +0.096 ns).

Every round then repairs setup with a
margin of 0.25 ns, because the nets that repair makes have no parasitics until
they are routed and extracted (run eco-3 read +0.050 ns before its reroute and
-0.222 ns on the extraction after it), and hold with a margin of 0.08 ns in both the functional
and the shift mode (scan enable and test mode held high), because the scan
data pins have no hold check while scan enable is held low. They recover setup
by resizing only, and put diodes on the nets that break the antenna rule.
Every other cell is locked while the new ones are legalized, every wire is
taken off each net of a new, resized or moved cell, and those nets are routed
again from scratch. The clock-rule nets are held as fixed shapes, as in the
signal pass, from the round's first routing call to its last, and are never
routed again. No repair may change them: resizing skips every cell on such a
net, the repeater step skips their nets, antenna repair passes over them
while they are held, and a changed cell on one stops the stage. Up to two
more passes repair the antennas that the new wires break. A gate that the
diodes still leave over the rule then gets a ``sg13g2_buf_8`` beside it,
driving that gate alone (``flow/lib/eco_antenna.tcl``), and the two nets
are routed again. In the release run rebuild-13, ``mem_rdata[146]`` kept a
Metal2 ratio of 270.59 (rule 200) at a mux input through three diode
rounds: the net climbs from the mux on about 290 um of Metal2, and the
router joined each diode to that run through Metal3, so that no diode was
on it when Metal2 is etched. With the buffer, the run ends at the buffer's
input, whose gate area is 0.7254 um2 against the mux input's 0.2262 um2.
Trial t-13 ran the second round of rebuild-13 again with the buffer step
(same input database): one buffer, 0 antenna violations left, 0 router
markers, and the same slack on the flow's extraction (setup +0.160 ns slow,
hold +0.080 ns fast). Each round then fills the rows again, writes its database (``6_3_eco_1.odb``,
``6_3_eco_2.odb``, then ``6_3_eco.odb``) and extracts it.

The second round exists because the first round's repair is judged on
parasitics that its own changes make stale. In run rebuild-2, which had the
first round only, the round read +0.041 ns of setup before its reroute, and
the final extraction read -1.380 ns: design repair had seen its new nets
without parasitics and put ``sg13g2_buf_1`` cells on nets that came out at 0.2
pF. A trial of the second round on the
final database of rebuild-2 (run eco-2) that left the clock-rule nets in place
as ordinary nets changed 87 cells and routed 178 nets again in 36 minutes, and
sign-off then found setup met in every mode and corner, but 121 clock-rule
nets open, because the router had torn them up in part. Up to rebuild-6 each
round therefore routed all 568 clock-rule nets again whole, about 20 minutes
a round. Held as special nets, they cannot be torn up.

The third round exists for the same reason one step later. In rebuild-16 the
first round's extraction read -0.201 ns on ``u_loop.odd_select[0]`` to
``u_sram_ref1.wdata_q[32]``, whose select net spans the SRAM column to 16
loads. The second round upsized its driver and put the repeater
``eco_2_repeater_1`` on it, and judged the repeater's new nets without
parasitics (EST-0027): it read +0.251 ns before routing, and its own
extraction read -0.015 ns, which sign-off measured as +0.106 ns against the
+0.15 ns goal. The third round repairs on that extraction. It adds one more
detailed-routing call of a few nets, about half an hour on rebuild-16's
round times.

``finish.tcl`` writes ``6_final.odb``, ``6_final.def`` and the netlist
``6_final.v`` before any extraction, because extraction drops the router's
patches from the database. Extraction (``flow/lib/extract.tcl``, also used
by the route stage) reads the kit's ``IHP_rcx_patterns.rules``
(``libs.tech/librelane/openrcx``), gives each cut layer its resistance,
writes the typical SPEF and scales the capacitance by 1.12 for the slow and
0.88 for the fast SPEF, as sign-off does. The kit's ``magic`` rules read
0.209 pF on a 140 um net (run route-2) and are not used. The stage reports
timing on the slow and fast SPEF.

``flow/lib/stream_gds.py`` streams ``6_final.gds`` from the DEF with
KLayout. It reads the DEF with the kit's layer map and absolute LEF paths, so
that no via is lost, replaces the LEF views of the cells and the SRAM by the
kit's GDS, and fails on any cell that has no layout. Sign-off reads
``build/flow/6_final.odb`` and ``build/flow/6_final.gds``, the results of the
default ``BUILD_DIR``.

``scripts/layout_picture.py`` draws a picture of the GDS with the cell area
in light grey, the SRAMs in blue, the power grid in light yellow and the
double-width clock wires in red:

.. code-block:: sh

   $PYTHON_EXE scripts/layout_picture.py build/flow/6_final.gds layout.png 1600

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
     - cells after scan insertion and macros over the core, on the floorplan
       database, within 0.52 +/- 0.03, as the floorplan stage and the own
       ``floorplan_figures`` measure it. The placed figure, which grows with
       the placement's resizing, repair buffers and port buffers, is printed
       and not judged. ``tests/cases/check_floorplan/extra_cells.tcl`` writes
       a floorplan database with 6,000 more flops, on which the check fails
   * - Outline
     - die ratio 1.4 +/- 0.005, long side east-west
   * - Macros
     - order and orientation north to south as planned, 75 um channel in
       each pair, 3.78 um between the backs of neighbouring pairs
   * - Keep-outs
     - no cell inside 5 um (ends) or 2.42 um (long edges) of a macro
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
