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

![Final layout](runs/layout_r18.png)

The picture shows the final layout of run rebuild-18, drawn from its GDS:
standard cells in grey, the eight SRAMs in blue, the TopMetal1 supply straps
in light yellow and the double-width clock wires in red. The control band is
in the west, the column of SRAM pairs from the south edge with the estimator
north of it, and the PWM band, with its dense gated clocks, in the east.

## Status

Main is signed off. Run rebuild-18, one uninterrupted `make signoff
SIGNOFF_ARGS=--record RUN_NAME=rebuild-18` of a clean clone of commit
1b7a0a5 with an empty build folder and an empty HOME, ended with

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and `own: 0 failed` (runs/rebuild_18_make_signoff.rst). Release 1.2 is cut
from that run, and its hand-off views are the ones to integrate.

| Version | Commit | RTL | Flow | Run | Sign-off |
|---|---|---|---|---|---|
| Main | head of main | 03a5ed5 | c080f09 | rebuild-18, clone of 1b7a0a5 | SIGNOFF PASS, own 0 failed |
| Release 1.2 | 52b90ee | 03a5ed5 | c080f09 | rebuild-18, clone of 1b7a0a5 | SIGNOFF PASS, release bars passed, own 0 failed |
| Release 1.1 | 9adb119 | 26c7892 | dffdf34 | rebuild-9, clone of dffdf34 | SIGNOFF PASS, release bars passed, own 0 failed |
| Release 1.0 | 19e310e | 26c7892 | 1b38f17 | rebuild-6, clone of 966d0ad | SIGNOFF PASS and release bars passed, but own `clock_trunk` failed, so not signed off |

RTL and Flow name the last commit before the run that changed the RTL, and
the flow scripts, Makefile or constraints. Release 1.2's commit, 52b90ee, differs
from 1b7a0a5 only in runs/, the documents and the README. Releases 1.0 and 1.1 let a switch turn on less
than `PWM_DEADTIME` cycles after its partner turned off, after a load event
or a carrier restart (doc/release_notes.rst, Known defect of releases 1.0
and 1.1). Release 1.2 holds every switch by the specification's Gate
commands rule.

## Targets and results

Every figure is from rebuild-18: sign-off's report and runs/signoff.csv, or
the own check named, on the same build.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sweep latency, beat 0 to row 7's shadow write | at most 145 cycles | 142 | sign-off `goals` |
| Estimator rate | at most 24 cycles a coil | 24 | sign-off `goals` |
| Bench runs on the RTL | all pass | 16 of 16 items | sign-off `bench` |
| Coverage, lines and branches | at least 90% | 99.6% and 98.5% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30 and 20 of 20 | sign-off `mutants` |
| Bench on the synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim` |
| Final netlist equal to the synthesized one and to the RTL | proved | pass | sign-off `equiv`, `rtl` |
| Cells | the limit file's 66,000; sign-off allows 1.5 times that | 65,351 logic cells, 89,157 placed with tree, repair and port buffers | sign-off `size` |
| Die area | 2,980,000 to 2,981,500 um2 | 2,980,725 um2 | sign-off `goals` |
| Utilization, cells after scan plus SRAMs over the core | 52% +/- 3% | 52.94% (62.55% on the final layout) | own `floorplan_figures` |
| Power in the window, typical corner | at most 94.47 mW | 85.98 mW | sign-off `goals` |
| Setup, every mode and corner | at least +0.15 ns | +0.294 ns (slow corner) | sign-off `slack`, `goals` |
| Hold, every mode and corner | at least +0.05 ns | +0.094 ns (fast corner) | sign-off `slack`, `goals` |
| Slew and capacitance | 0.8 ns, Liberty capacitance | none over; worst data slew 0.761 ns (slow corner) | sign-off `electrical` |
| Fanout and port buffers | 8 loads, every port buffered | pass | sign-off `electrical` |
| Routing, LVS, parasitics | no open or short | pass | sign-off `routing`, `lvs`, `parasitics` |
| DRC | clean | no marker | sign-off `drc` |
| Antennas, IR drop | clean, drop within 2% | pass; 0.30% drop | sign-off `antenna`, `ir` |
| Clock skew at the ports, register clock slew at typical | 0.5 ns, 150 ps | 0.245 ns; 145 ps | sign-off `clocks` |
| Clock tree slew, every pin, mode and corner | at most 0.4 ns | pass, worst 0.230 ns (slow corner) | own `clock_slew` |
| Clock nets above the leaf level on Metal4 and Metal5 at double width and spacing | every net, 0.42 um from other nets | pass; 641 of 641 nets | own `clock_trunk` |
| Scan shift through all eight chains, four-state reset, no TopMetal2 | pass | pass (chains of 1,381 flops and 96) | own `scan_shift`, `four_state`, `topmetal2` |
| Hand-off views read back at an integrating level | agree within 30 ps | pass, worst difference 15 ps | own `handoff_views` |
| Power breakdown against sign-off | within 1% | -0.28% | own `power_breakdown` |

signoff/pending is empty: no item of the limits is waived or deferred.

## Open items

- The clock groups are balanced on the placement estimate, not on
  global-route parasitics (design review K3). Setup and hold are met with
  the spread.
- The SRAM clock nets are routed by the signal pass around the held clock
  wires, and nothing in the flow keeps that route short. On rebuild-18 the
  own `clock_trunk` passes, but a later layout can meet a detour that an ECO
  repeater then puts off Metal4 and Metal5.
- Mutant survivors: `carrier_write` without its reset in the default draw,
  and three survivors of the draws with seeds 2 and 3. The analysis in
  doc/verification.rst finds that none of them can change an output. This
  is an argument, not a proof.
- The ECO takes three rounds, 72 min together on rebuild-18
  (runs/rebuild_18_make_signoff.rst).

## RTL freeze and outline

RTL freeze is declared at commit 26c7892. From there on an RTL change needs
a reason from a report, a review finding or a failing test. The freeze has
been lifted for these changes:

| Commit | Files | Change | Reason |
|---|---|---|---|
| e58b494 | rtl/cca_loop.sv, rtl/akita_cca.sv | clock gate on the loop datapath | the power breakdown of rebuild-9 put 28.1 of 104.7 mW in the 2,249 ungated loop registers |
| 82c1c3d, 8d863fa | rtl/cca_pkg.sv, rtl/cca_regs.sv, rtl/cca_pwm.sv, rtl/cca_pwm_group.sv | deadtime hold in the PWM gate stage | a load event that changed a duty word, or a carrier restart, could turn a switch on less than `PWM_DEADTIME` cycles after its partner turned off (specification, Gate commands) |
| 03a5ed5 | rtl/cca_pwm_group.sv | a `PWM_DEADTIME` write clears every group's jump count | a failing test: after a `PWM_DEADTIME` write, a jump made under the old deadtime held a switch for up to 255 cycles longer than the rule (testbench `+test=deadtime_write`) |

The outline was computed from the frozen netlist after scan insertion for
52% utilization and is fixed in the floorplan: the die is 2,042.88 x
1,459.08 um (2.981 mm2, ratio 1.4001, long side east-west) and the core
2,012.16 x 1,428.84 um.

Every layout change is made by the flow from committed files. No ECO,
metal-change script or patch stands outside it, so none is kept for an
older layout.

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
hand-off views (doc/flow.rst, doc/integration.rst). `make signoff` rebuilds
everything from a clean checkout, runs the whole `signoff run` on the final
layout and then the project's own checks (`scripts/own/run_all.sh`). On
rebuild-18 it took 3 h 41 min: 2 h 41 min to the final database, 8 min
for the hand-off views, 41 min for `signoff run` and 11 min for the own
checks. Results go to build/, which may be a link to a
folder outside the checkout. A stage runs again when the content of its
inputs changes.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off and is configured in signoff/akita_cca.toml with the locked limits
in signoff/akita_cca.limits.toml. Its power check reads the typical Liberty
of OpenROAD-flow-scripts' platform in `$FLOW_HOME`, which the own
`power_breakdown` reads too. It also uses Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module, make, Python 3
and Tcl, and the IHP SG13G2 kit in `$PDK_ROOT`.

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
- doc/release_notes.rst: each release, its run, views and open items.
- runs/: the table of runs and a record of each run that decided something.
