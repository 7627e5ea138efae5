# Akita-CCA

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

The picture shows the final layout of run eco-1 (frozen RTL of commit
26c7892, flow of commit 5440926), drawn from its GDS: standard cells in
grey, the eight SRAMs in blue, the TopMetal1 supply straps in light yellow
and the double-width clock wires in red. The control band is in the west,
the column of SRAM pairs from the south edge with the estimator north of it,
and the PWM band, with its dense gated clocks, in the east.

## RTL freeze and outline

RTL freeze is declared at commit 26c7892. From there on an RTL change needs
a reason from a report, a review finding or a failing test. The outline was
computed from the frozen netlist after scan insertion for 52% utilization
and is fixed in the floorplan: the die is 2,042.88 x 1,459.08 um
(2.981 mm2, ratio 1.4001, long side east-west) and the core
2,012.16 x 1,428.84 um, at 51.92% utilization.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sweep latency, beat 0 to row 7's shadow write | at most 145 cycles | 142 | sign-off `goals` on full-1 |
| Estimator rate | at most 24 cycles a coil | 24 | sign-off `goals` on full-1 |
| Bench runs on the RTL | all pass | 10 of 10 | sign-off `bench` on full-1 |
| Coverage, lines and branches | at least 90% | 99.6% and 98.5% | sign-off `coverage` on full-1 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | sign-off `mutants` on full-1 |
| Bench on the synthesized and final netlists, random and all-ones starts | all pass | 20 of 20 | sign-off `gatesim` on full-1 |
| Final netlist equal to the synthesized one, and to the RTL | proved | pass (3 of 31,180 RTL points by random cycles) | sign-off `equiv`, `rtl` on full-1 |
| Cells | locked ceiling 66,000 | 62,435 without ABC buffers at synthesis, 84,305 placed with tree, repair and port logic | synthesis (26c7892), eco-1 |
| Utilization, cells after scan plus SRAMs over the core | 52% | 51.92% (60.6% on the final layout with the tree and repair buffers) | own `floorplan_figures` on final-1 |
| Setup and hold, every mode and corner | no negative slack | setup -0.387 ns slow, hold -0.087 ns fast and -0.036 ns typical | sign-off `slack` on full-1 |
| Routing, DRC, LVS | clean | 91 clock nets with the double-width rule open, 176 min-area and 2 spacing markers | sign-off on full-1 |
| Antennas, IR drop, power | clean, drop within 2% | pass; drop 0.45% on VSS and 0.14% on VDD; 92.5 mW on the workload, typical corner | sign-off on full-1 |
| Clock trunk on Metal4 and Metal5 at double width | every net above the leaf level | 1,003 segments on Metal2 and Metal3 | own `clock_trunk` on final-1 |
| Clock tree slew | at most 0.4 ns | 0.542 ns at the trunk loads, slow corner | own `clock_slew` on final-1 |
| Scan shift through all eight chains, four-state reset, no TopMetal2 | pass | pass | own checks on final-1 |

Figures from runs place-1 to full-1 are recorded in runs/, with the whole
sign-off run in runs/eco_01_full_signoff.rst. The design is one flat level,
so its own timing is its flat timing.

## Status

The block is **not signed off**. The first full pass reached a GDS of the
whole design and a whole `signoff run` (full-1): 23 checks pass, and
routing, lvs, parasitics, drc, slack, electrical and record stay open. The
main cause is known: the ECO's incremental reroute of clock nets that carry
the double-width rule leaves 91 of them open, while the same nets pass
sign-off's routing check straight from the detailed router. Every open item
is listed in `signoff/pending` with its figure and cause. Since full-1, the
SRAM pairs stand one row apart and every port is buffered; that flow has
been run through global routing only (grt-8).

## Clean rebuild

`make signoff` ran once on a fresh clone of commit 5440926 with an empty
build folder: 2 h 3 min in all, of which 35 min detailed routing, 21 min
the ECO, 35 min `signoff run` and 10 min the own checks. It reached the
same open items as full-1 (84 open clock nets, setup -0.482 ns, hold
-0.087 ns). The stage times and results are in
runs/rebuild_01_make_signoff.rst.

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
- runs/: the table of runs and a record of each run that decided something.
