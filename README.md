# Akita-CCA

**Release 1.0 is not signed off.** The reported run, rebuild-4 (a clean
`make signoff`), meets setup and hold in every mode and corner at
sign-off and has no DRC marker and no open net, but 7 pins over the 0.8 ns
slew limit and the own clock-trunk layer check are still open. signoff/pending lists
each with its figure and cause.

Akita-CCA is the coil current control array of a planar-motor amplifier
controller. One block drives one 8x8 coil tile: every 12.5 us it takes 64
measured coil currents and the bus voltage, closes 64 PI current loops with
resistance, inductance and back-EMF feedforward and coupling cancellation
from the four adjacent coils, and writes 64 H-bridge duties to a PWM unit
that drives 256 gate commands with programmable deadtime. A recursive
least-squares estimator fits each coil's resistance and inductance online.
An APB4 port on its own clock configures the block and reads back the
estimates. The block is built on IHP SG13G2 at 133 MHz for a 15-year
continuous-duty grade, as one flat level with eight 64x64 SRAMs.

![Final layout](runs/layout.png)

The picture shows the final layout of run rebuild-4 (frozen RTL of commit
26c7892, flow of commit 16877d5), drawn from its GDS: standard cells in
grey, the eight SRAMs in blue, the TopMetal1 supply straps in light yellow
and the double-width clock wires in red. The control band is in the west,
the column of SRAM pairs from the south edge with the estimator north of it,
and the PWM band, with its dense gated clocks, in the east.

## RTL freeze and outline

RTL freeze is declared at commit 26c7892. From there on an RTL change needs
a reason from a report, a review finding or a failing test, and none has
been made. The outline was computed from the frozen netlist after scan
insertion for 52% utilization and is fixed in the floorplan: the die is
2,042.88 x 1,459.08 um (2.981 mm2, ratio 1.4001, long side east-west) and
the core 2,012.16 x 1,428.84 um, at 51.92% utilization.

## Targets and results

Figures are from rebuild-4: `make signoff SIGNOFF_ARGS=--record` on a clean
clone with an empty build folder and an empty HOME, whose layout and views
were made by the flow of commit 16877d5 (runs/rebuild_04_make_signoff.rst).
Its sign-off figures are in runs/signoff.csv.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sweep latency, beat 0 to row 7's shadow write | at most 145 cycles | 142 | sign-off `goals` |
| Estimator rate | at most 24 cycles a coil | 24 | sign-off `goals` |
| Bench runs on the RTL | all pass | 14 of 14 items | sign-off `bench` |
| Coverage, lines and branches | at least 90% | 99.6% and 98.5% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 100% and 100% | sign-off `mutants` |
| Bench on the synthesized and final netlists | all pass | 20 of 20 | sign-off `gatesim` |
| Final netlist equal to the synthesized one and to the RTL | proved | pass | sign-off `equiv`, `rtl` |
| Cells | locked ceiling 66,000 | 62,433 logic cells, 84,983 placed with tree, repair and port buffers | sign-off `size` |
| Die area | 2,980,000 to 2,981,500 um2 | 2,980,725 um2 | sign-off `goals` |
| Utilization, cells after scan plus SRAMs over the core | 52% | 51.92% (60.9% on the final layout) | own `floorplan_figures` |
| Setup, every mode and corner | no negative slack | +0.248 ns at the slow corner, functional mode; met in every mode and corner | sign-off `slack` |
| Hold, every mode and corner | no negative slack | +0.096 ns (fast corner) | sign-off `slack` |
| Slew and capacitance | 0.8 ns, Liberty capacitance | 7 pins over 0.8 ns slow (worst 1.239 ns), 3 typical, 3 fast; none over capacitance | sign-off `electrical` (open) |
| Fanout and port buffers | 8 loads, every port buffered | pass | sign-off `electrical` |
| Routing, LVS, parasitics | no open or short | pass | sign-off `routing`, `lvs`, `parasitics` |
| DRC | clean | no marker | sign-off `drc` |
| Antennas, IR drop, power | clean, drop within 2% | pass; 0.39% drop; 92.8 mW on the workload, typical corner | sign-off `antenna`, `ir`, `power` |
| Clock skew at the ports, register clock slew at typical | 0.5 ns, 150 ps | pass; 0.138 ns; 104 ps | sign-off `clocks` |
| Clock tree slew, every pin, mode and corner | at most 0.4 ns | pass | own `clock_slew` |
| Clock nets above the leaf level on Metal4 and Metal5 at double width | every net | 344 segments on Metal2 and Metal3 beyond 2 um of a pin | own `clock_trunk` (open) |
| Scan shift through all eight chains, four-state reset, no TopMetal2 | pass | pass (chains of 1,339 to 1,340 flops and 96) | own `scan_shift`, `four_state`, `topmetal2` |
| Hand-off views read back at an integrating level | agree within 30 ps | pass, 762 of 762 pins, worst difference 14 ps | own `handoff_views` |

## Status

The verdict of rebuild-4 is

    SIGNOFF FAIL akita_cca (not signed off): 25 passed; failed: drc, slack; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

drc and slack failed there only because pending rows of rebuild-2 (the NW.b1
marker and the setup miss) had nothing left under them; the run found no
DRC marker and met setup and hold everywhere, and those rows are removed.
electrical stays open under its pending row.

Closed since rebuild-2:

- Setup. The wire estimates of placement and global routing are now fitted
  to the extraction (Metal5 had been estimated at half its capacitance), so
  the routed layout meets setup before any ECO, and the ECO resizes drivers
  instead of inserting buffers that it saw without parasitics. Sign-off
  setup went from -1.228 ns (rebuild-2) to +0.248 ns (rebuild-4).
- The NW.b1 marker. The SRAM keep-out along the long edges is 2.42 um, so
  no row's N-well comes within 1.8 um of an SRAM's. Sign-off's drc finds no marker on rebuild-4.
- Most of the slew misses. Design repair at global routing now sees the
  scan-enable tree, which case analysis had hidden from it, and the ECO
  resizes the drivers of slow nets: 244 pins over the limit on rebuild-2,
  7 on rebuild-4.

Open, with the cause and the next step:

- Slew on 7 pins. Two long nets need a repeater that the ECO, which only
  resizes, cannot give: one from a repair buffer that is already
  `sg13g2_buf_16` and runs about 1,250 um around the SRAM column, and one
  from an SRAM read-data flop at its largest size. Bounding the wire length
  in design repair at global routing is the next step.
- Own `clock_trunk`: 344 segments of clock-rule nets still leave Metal4 and
  Metal5 beyond 2 um of a pin, mostly short Metal2 and Metal3 joins between
  clock cells a few rows apart. Three different fixes have each left the
  class in place, so it stays listed with its best figure and cause.

## Clean rebuild

rebuild-4 ran `make signoff` on a fresh clone of commit b9ef15d with an
empty build folder and an empty HOME. Its global routing stopped once with
GRT-0183; the fix (47baaff) was pulled into the clone and `make signoff`
continued from placement, whose inputs had changed. Before the ECO started
the clone was brought to 16877d5, which changes only the ECO script.
Synthesis to the grid took 1 min, placement 6 min, the tree 2 min, global
routing 9 min, detailed routing 37 min, the two ECO rounds 28 and 34 min,
the final stage and GDS 2 min, the hand-off views 6 min, `signoff run
--record` 40 min (drc 2,237 s) and the own checks 6 min.

## Release 1.0

doc/release_notes.rst names the release commit, the run, the views with
their checksums (runs/handoff_manifest.txt) and every open item. The views
come from rebuild-4, the run that the table reports; the block is not
signed off. `signoff run --release` ran once on the same layout:

    SIGNOFF FAIL akita_cca (not signed off): 29 passed; failed: electrical;
    not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught; electrical fails on the 7 slew pins.

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the machine's `signoff` command on the RTL and the bench
(`--only lock,design,bench,coverage,mutants`), the flow through placement
with its floorplan and scan checks, and `signoff run --early` on the placed
database, and ends with a line `ci: N passed, N failed`.

`make` builds every result from the committed files through placement.
`make cts`, `make global-route`, `make route`, `make eco` and `make final`
continue to the final database and GDS, and `make handoff` writes the
hand-off views (see doc/flow.rst and doc/integration.rst). `make signoff`
rebuilds everything from a clean checkout, runs the whole `signoff run` on
the final layout and then the project's own checks
(`scripts/own/run_all.sh`). Results go to build/, which may be a link to a
folder outside the checkout.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off and is configured in signoff/akita_cca.toml with the locked limits
in signoff/akita_cca.limits.toml. It also uses Yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, make,
Python 3 and Tcl, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/specification.rst: the specification, with the arithmetic, schedule,
  floorplan and clocking.
- doc/interface.rst: ports, registers, memory windows and what happens where
  requests meet.
- doc/verification.rst: the reference model, the bench runs and what they
  cover.
- doc/design_review.rst: the review findings and the runs that cover them.
- doc/flow.rst: the implementation flow and the derivation of the floorplan.
- doc/own_checks.rst: the project's own scripts for what sign-off does not
  measure.
- doc/integration.rst: what you need to place, supply, clock and constrain
  the block, and the hand-off views.
- doc/release_notes.rst: release 1.0, its views and open items.
- runs/: the table of runs and a record of each run that decided something.
