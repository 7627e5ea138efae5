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

The picture shows the placed layout of run place-3 (commit 156dac5): the
control band in the west, the column of eight SRAMs in four face-to-face
pairs from the south edge with the estimator north of it, and the PWM band
in the east.

## Targets and results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Sweep latency, beat 0 to row 7's shadow write | at most 145 cycles | 142 | bench `+test=workload` (880b926) |
| Estimator rate | at most 24 cycles a coil | 24 | bench `+test=workload` (880b926) |
| Setup slack at first placement, slow corner with derates | at least -0.375 ns | +0.031 ns | place-3 (156dac5) |
| Bench runs on the RTL | all pass | 10 of 10 | sign-off `bench` (880b926) |
| Mutants caught | 26 of 30, and 14 of 20 in control | passed, 4 survivors | sign-off `mutants` (880b926) |
| Coverage, lines and branches | at least 90% | 99.4% and 98.3% | sign-off `coverage` (880b926) |
| Cells, locked ceiling | at most 66,000 planned | 61,063 without ABC buffers | synthesis (156dac5) |
| Utilization | 52% | 56.9% after placement | place-3 (156dac5) |
| Setup and hold, slow and fast corners, after routing | no negative slack | not yet measured | |
| DRC, LVS, IR drop, antennas | clean, within 2% | not yet measured | |

The block is **not signed off**. The design has not yet been routed and no
whole `signoff run` has been made; what is open is listed in
`signoff/pending` and in runs/.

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
