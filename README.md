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

![Placed layout](runs/layout.png)

The picture shows the placed layout of run place-3 (commit 156dac5), drawn
with every layer: the
control band in the west, the column of eight SRAMs in four face-to-face
pairs from the south edge with the estimator north of it, and the PWM band
in the east.

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Sweep latency, beat 0 to row 7's shadow write | at most 145 cycles | 142 | bench `+test=workload` (880b926) |
| Estimator rate | at most 24 cycles a coil | 24 | bench `+test=workload` (880b926) |
| Bench runs on the RTL | all pass | 10 of 10 | sign-off `bench` (880b926) |
| Coverage, lines and branches | at least 90% | 99.4% and 98.3% | sign-off `coverage` (880b926) |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants` (bench of cb718b6) |
| Cells | locked ceiling 66,000 | 61,063 without ABC buffers | synthesis (156dac5) |
| Setup slack at first placement, slow corner, derates, ideal clocks | at least -0.375 ns | +0.031 ns; -1.561 ns once the SRAM channels are kept clear | place-3 (156dac5); place-4 (13a990e) |
| Setup and hold after the clock tree, slow and fast corners | no negative slack | 0.000 ns setup, +0.079 / +0.049 ns hold | cts-2 (13a990e) |
| Global-route overflow | none | 0 (11,712 before the channels were kept clear) | grt-4 (13a990e); grt-1 |
| Setup and hold after global routing | no negative slack | -0.065 ns setup slow, +0.103 / -0.018 ns hold | grt-4 (13a990e) |
| Utilization, cells after scan plus SRAMs over the core | 52% | 52.0% at the floorplan, 60.8% after global-route repair | floorplan of place-3, grt-4 |
| No unknown control output after reset (Icarus, four-state) | none | none | own `four_state` on the place-3 netlist |
| Scan shift through all eight chains | every bit arrives | 65 of 65 bits on each chain | own `scan_shift` on the place-3 netlist |
| Bench on netlists, from random and all-ones starts | all pass | all pass on the synthesized and the placed netlist | sign-off `gatesim` on place-3 (156dac5) |
| Setup and hold after routing, DRC, LVS, antennas, IR drop | clean, IR within 2% | not measured | no routed database yet |

Figures from runs place-1 to grt-4 are recorded in runs/. The design is one
flat level, so its own timing is its flat timing.

## Status

The block is **not signed off**. RTL, model, bench, constraints and the flow
through placement are complete, and CI holds them. Placement keeps the SRAM
channels clear of other logic, and global routing passes with no overflow and
timing within 0.07 ns (run grt-4); detailed routing, the GDS, the whole
`signoff run`, the own layout checks and the hand-off views are open. Every
open item is listed in `signoff/pending` with its figure. RTL freeze has not
been declared, so the outline still follows the synthesized netlist.

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the machine's `signoff` command on the RTL and the bench
(`--only lock,design,bench,mutants`), the flow through placement with its
floorplan and scan checks, and `signoff run --early` on the placed
database, and ends with a line `ci: N passed, N failed`.

`make` builds every result from the committed files through placement;
`make cts`, `make route` and `make final` continue to the final database and
GDS (see doc/flow.rst). Results go to build/, which may be a link to a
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
