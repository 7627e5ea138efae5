# Akita-CCA

**Release 1.0 is signed off.** The reported run, rebuild-6 (a clean
`make signoff` of commit 966d0ad), ends with `SIGNOFF PASS akita_cca: 28
passed`: setup and hold are met in every mode and corner, with no slew,
capacitance or fanout miss, no DRC marker and no open net. One of the
project's own checks is still open: clock nets above the leaf level leave
Metal4 and Metal5 in 324 segments (`clock_trunk`). signoff/pending lists it
with its figure and cause.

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

The picture shows the final layout of run rebuild-6 (frozen RTL of commit
26c7892, flow of commit 966d0ad), drawn from its GDS: standard cells in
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

Figures are from rebuild-6: `make signoff SIGNOFF_ARGS=--record
RUN_NAME=rebuild-6` on a clean clone of commit 966d0ad with an empty build
folder and an empty HOME (runs/rebuild_06_make_signoff.rst). Its sign-off
figures are in runs/signoff.csv.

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
| Setup, every mode and corner | no negative slack | +0.281 ns at the slow corner, functional mode; met in every mode and corner | sign-off `slack` |
| Hold, every mode and corner | no negative slack | +0.096 ns (fast corner) | sign-off `slack` |
| Slew and capacitance | 0.8 ns, Liberty capacitance | none over; worst 0.729 ns at the slow corner | sign-off `electrical` |
| Fanout and port buffers | 8 loads, every port buffered | pass | sign-off `electrical` |
| Routing, LVS, parasitics | no open or short | pass | sign-off `routing`, `lvs`, `parasitics` |
| DRC | clean | no marker | sign-off `drc` |
| Antennas, IR drop, power | clean, drop within 2% | pass; 0.39% drop; 92.8 mW on the workload, typical corner | sign-off `antenna`, `ir`, `power` |
| Clock skew at the ports, register clock slew at typical | 0.5 ns, 150 ps | pass; 0.136 ns; 104 ps | sign-off `clocks` |
| Clock tree slew, every pin, mode and corner | at most 0.4 ns | pass | own `clock_slew` |
| Clock nets above the leaf level on Metal4 and Metal5 at double width | every net | 324 segments on Metal2 and Metal3 beyond 2 um of a pin | own `clock_trunk` (open) |
| Scan shift through all eight chains, four-state reset, no TopMetal2 | pass | pass (chains of 1,339 to 1,340 flops and 96) | own `scan_shift`, `four_state`, `topmetal2` |
| Hand-off views read back at an integrating level | agree within 30 ps | pass, 762 of 762 pins, worst difference 23 ps | own `handoff_views` |

## Status

The verdict of rebuild-6 is

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Closed since rebuild-4:

- Slew. rebuild-4 left 7 pins over 0.8 ns on two long nets whose drivers
  were already at their largest size, one of them routed 2,900 um around
  the SRAM column. The ECO now puts a repeater at the middle of the routed
  path of each such net (three in rebuild-6), and no pin is over the limit
  in any mode or corner.

Closed before, and met again on rebuild-6: setup (+0.281 ns; -1.228 ns on
rebuild-2), hold (+0.096 ns), DRC (no marker; the NW.b1 marker of rebuild-2
is fixed by a 2.42 um SRAM keep-out), and every open net.

Open:

- Own `clock_trunk`: 324 segments of clock-rule nets still leave Metal4 and
  Metal5 beyond 2 um of a pin, mostly short Metal2 and Metal3 joins between
  clock cells a few rows apart that the detailed router takes off their
  guides. Three different fixes have each left the class in place, so it
  stays listed with its best figure and cause. Sign-off's clock checks
  (slew, port skew) and the own `clock_slew` pass on the same tree.

## Clean rebuild

rebuild-6 ran `make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-6` on a
fresh clone of commit 966d0ad with an empty build folder and an empty HOME,
with no restart. Grade, synthesis, floorplan and grid took 1 min 28 s,
placement 7 min, the tree 2 min, global routing 11 min, detailed routing
37 min, the two ECO rounds 22 and 20 min, the final stage and GDS 4 min,
the hand-off views 6 min, `signoff run --record` 38 min (drc 2,262 s) and the own checks
8 min (beside the release bars). rebuild-5, the same flow from another
empty build folder (a clone of 1b38f17 brought to 966d0ad during its
detailed routing, by a change of documents and the pending list only), gave
the same verdict and sign-off figures, and views that differed only in the
dates inside the GDS and SPEF. The hand-off stage now sets those dates to
fixed values (fc88b38): run again on both builds, it gave the same bytes for
every view but the figures file, which names its run.

## Release 1.0

doc/release_notes.rst names the release commit, the run, the views with
their checksums (runs/handoff_manifest.txt) and the open item. The views
come from rebuild-6, the run that the table reports. `signoff run --release`
ran once on the same layout:

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught, and the record check found the run's
figures equal to runs/signoff.csv.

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
