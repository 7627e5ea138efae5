# Akita-CCA

**Release 1.1 is signed off, and it remains the signed-off release.** The
work on release 1.2, power recovery in the clock, has not cut a release:
its release run rebuild-13 meets the new power, setup and hold goals
(82.85 mW in the power window against 1.1's 104.97 mW) but fails sign-off's
`antenna` on one net, and the own `clock_trunk` fails on one SRAM clock net
that the ECO buffered (see Release 1.2 work below).

The reported run of release 1.1, rebuild-9 (a clean `make
signoff` of commit dffdf34), ends with `SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`, and every one of the
project's own checks passes on the same run, `clock_trunk` with its new
spacing report among them. Setup and hold are met in every mode and corner,
with no slew, capacitance or fanout miss, no DRC marker and no open net, and
every clock net above the leaf level runs on Metal4 and Metal5.

The design counts as signed off only when one `make signoff` gives SIGNOFF
PASS and every own check passes on that run. By that rule release 1.0
(commit 19e310e, run rebuild-6) was not signed off, although its README and
notes said so: its own `clock_trunk` failed with 324 segments.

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

The picture shows the final layout of run rebuild-9 (frozen RTL of commit
26c7892, flow of commit dffdf34), drawn from its GDS: standard cells in
grey, the eight SRAMs in blue, the TopMetal1 supply straps in light yellow
and the double-width clock wires in red. The control band is in the west,
the column of SRAM pairs from the south edge with the estimator north of it,
and the PWM band, with its dense gated clocks, in the east.

## RTL freeze and outline

RTL freeze is declared at commit 26c7892. From there on an RTL change needs
a reason from a report, a review finding or a failing test. The freeze has
been lifted twice:

| Commit | Files | Change | Reason |
|---|---|---|---|
| e58b494 | rtl/cca_loop.sv, rtl/akita_cca.sv | clock gate on the loop datapath | the power breakdown of rebuild-9 put 28.1 of 104.7 mW in the 2,249 ungated loop registers |
| 82c1c3d | rtl/cca_pkg.sv, rtl/cca_regs.sv, rtl/cca_pwm.sv, rtl/cca_pwm_group.sv | deadtime hold in the PWM gate stage | a load event that changed a duty word, or a carrier restart, could turn a switch on less than `PWM_DEADTIME` cycles after its partner turned off (specification, Gate commands) |

Releases 1.0 and 1.1 are built from the RTL of 26c7892. Release 1.2 was not
cut, and its run rebuild-13 was built from the RTL of e58b494. The RTL on
main is that of 82c1c3d. The outline was computed from the frozen netlist after scan
insertion for 52% utilization and is fixed in the floorplan: the die is
2,042.88 x 1,459.08 um (2.981 mm2, ratio 1.4001, long side east-west) and
the core 2,012.16 x 1,428.84 um, at 51.92% utilization.

## Targets and results

Figures are from rebuild-9: `make signoff SIGNOFF_ARGS=--record
RUN_NAME=rebuild-9` on a clean clone of commit dffdf34 with an empty build
folder and an empty HOME (runs/rebuild_09_make_signoff.rst). Its sign-off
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
| Cells | locked ceiling 66,000 | 62,433 logic cells, 85,014 placed with tree, repair and port buffers | sign-off `size` |
| Die area | 2,980,000 to 2,981,500 um2 | 2,980,725 um2 | sign-off `goals` |
| Utilization, cells after scan plus SRAMs over the core | 52% | 51.92% (60.9% on the final layout) | own `floorplan_figures` |
| Setup, every mode and corner | no negative slack | +0.334 ns at the slow corner, functional mode; met in every mode and corner | sign-off `slack` |
| Hold, every mode and corner | no negative slack | +0.097 ns (fast corner) | sign-off `slack` |
| Slew and capacitance | 0.8 ns, Liberty capacitance | none over; worst 0.763 ns at the slow corner | sign-off `electrical` |
| Fanout and port buffers | 8 loads, every port buffered | pass | sign-off `electrical` |
| Routing, LVS, parasitics | no open or short | pass | sign-off `routing`, `lvs`, `parasitics` |
| DRC | clean | no marker | sign-off `drc` |
| Antennas, IR drop, power | clean, drop within 2% | pass; 0.39% drop; 92.8 mW on the workload, typical corner | sign-off `antenna`, `ir`, `power` |
| Clock skew at the ports, register clock slew at typical | 0.5 ns, 150 ps | pass; 0.109 ns; 101 ps | sign-off `clocks` |
| Clock tree slew, every pin, mode and corner | at most 0.4 ns | pass | own `clock_slew` |
| Clock nets above the leaf level on Metal4 and Metal5 at double width and spacing | every net, 0.42 um from other nets | pass; no segment off Metal4 and Metal5, closest other net 0.426 um | own `clock_trunk` |
| Scan shift through all eight chains, four-state reset, no TopMetal2 | pass | pass (chains of 1,339 to 1,340 flops and 96) | own `scan_shift`, `four_state`, `topmetal2` |
| Hand-off views read back at an integrating level | agree within 30 ps | pass, 762 of 762 pins, worst difference 20 ps | own `handoff_views` |

## Status

The verdict of rebuild-9 is

    SIGNOFF PASS akita_cca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the own checks end with `own: 0 failed`.

Closed in release 1.1:

- Own `clock_trunk`. Up to rebuild-6 the detailed router joined clock cells
  a few rows apart directly on Metal2 and Metal3 (324 segments beyond 2 um
  of a pin on rebuild-6). The clock-rule nets are now routed first, in a
  pass of their own whose routing range is Metal4 and Metal5, so that each
  pin is reached by a via stack, and they are held as fixed shapes while the
  signals and the ECO route (doc/flow.rst, Clock rule). No clock-rule wire
  leaves Metal4 and Metal5, and no other net comes closer than the rule's
  0.42 um, which `clock_trunk` now measures too.

Met again on rebuild-9: setup, hold, slew, capacitance and fanout, DRC, LVS,
antennas, IR drop and the own `clock_slew`.

Open: the clock groups are still balanced on the placement estimate, and
their means spread 1.816 to 1.953 ns on the routed layout (design review
K3). Setup is met with that spread.

## Release 1.2 work

Release 1.2 takes power out of the clock on the same outline. The
sign-off configuration now has a power window of 16 update periods of the
workload's steady sweeps (run power-1: release 1.1 draws 104.97 mW in it
against 92.80 mW over the whole run) and goals on power (at most 94.47 mW,
90% of 104.97), setup (at least +0.15 ns) and hold (at least +0.05 ns). The
own `power_breakdown` splits sign-off's figure by group and unit, and on
release 1.1 it put 28.1 mW in the loop datapath, whose 2,249 registers were
clocked in every cycle while the loop works in about 145 of every 1,667.

The loop datapath now has a clock gate on `sweep_busy`, hung on the band
spines in place of taps (commit e58b494), and the tree stage gives far leaf
sinks a sibling of their leaf buffer (commit 18dfefb), which closed the
register clock slew that the candidate g-6 failed. The release run
rebuild-13, a clean `make signoff SIGNOFF_ARGS=--record` of commit 28ed014
(runs/rebuild_13_make_signoff.rst), ended with

    SIGNOFF FAIL akita_cca (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

and `own: 1 failed: clock_trunk`.

| Figure | Goal | 1.1 (rebuild-9) | rebuild-13 |
|---|---|---|---|
| Power in the window | at most 94.47 mW | 104.97 mW | 82.85 mW |
| Power over the whole workload | | 92.80 mW | 70.53 mW (power-2) |
| Setup, every mode and corner | at least +0.15 ns | +0.334 ns | +0.303 ns |
| Hold, every mode and corner | at least +0.05 ns | +0.097 ns | +0.099 ns |
| Register clock slew at typical | at most 150 ps | 101 ps | 117 ps |
| Registers behind a clock gate | | 31.8% | 55.2% |
| Antenna rule | every net | pass | 1 net over (`mem_rdata[146]`, 270.59 against 200) |
| Own `clock_trunk` | pass | pass | fail on `clock_sram2_net` |

The two failures and their state are in signoff/pending:

- `mem_rdata[146]` kept a Metal2 antenna ratio of 270.59 through the ECO's
  three diode rounds, because the router joined each diode to the net's
  290 um Metal2 run through Metal3. The ECO now puts a `sg13g2_buf_8`
  beside a gate that the diodes leave over the rule (flow/lib/eco_antenna.tcl),
  tried on rebuild-13's second ECO round (trial t-13).
- The ECO's first round put a slew repeater on `clock_sram2_net`, a leaf
  clock net from an SRAM clock buffer to two SRAM clock pins, whose route
  took 1,887 um around the held clock wires for pins about 400 um away. The
  net then drives a buffer without the clock rule, and the corrected
  `clock_trunk` fails on it. The candidate g-6 had the same repeater; its
  own checks were not run. Not fixed yet: the SRAM clock nets need a short
  route from the tree and route stages, and no repair may buffer a clock net.

The corrected `clock_trunk` passes on release 1.1's layout with 568 of 568
clock-rule nets (trunk-4), so 1.1 stays signed off.

## Clean rebuild

rebuild-9 ran `make signoff SIGNOFF_ARGS=--record RUN_NAME=rebuild-9` on a
fresh clone of commit dffdf34 with an empty build folder and an empty HOME,
with no restart. Grade, synthesis, floorplan and grid took 1 min, placement
6 min, the tree 2 min, global routing 9 min, the clock pass 6 min, the
signal pass with its extraction 31 min, the two ECO rounds 15 and 13 min,
the final stage and GDS 3 min, the hand-off views 5 min, `signoff run
--record` 33 min (drc 1,996 s) and the own checks 7 min, 2 h 11 min in all.
runs/rebuild_09_make_signoff.rst has the stage figures.

## Release 1.1

doc/release_notes.rst names the release commit, the run, the views with
their checksums (runs/handoff_manifest.txt), what changed against release
1.0, what sign-off leaves unchecked and the open items. The views come from
rebuild-9, the run that the table reports. `signoff run --release` ran once on
the same layout:

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught, and the record check found the run's
figures equal to runs/signoff.csv. Release 1.0 is commit 19e310e (run
rebuild-6).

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
in signoff/akita_cca.limits.toml. Its power check reads the typical Liberty of OpenROAD-flow-scripts'
platform in `$FLOW_HOME`, which the own `power_breakdown` reads too. It also uses Yosys (with read_slang),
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
- doc/release_notes.rst: releases 1.1 and 1.0, their views and open items,
  and the state of the release 1.2 work.
- runs/: the table of runs and a record of each run that decided something.
