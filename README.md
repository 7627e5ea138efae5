# Akita-CCA

**Release 1.1 is signed off, and it remains the released version.** Main
has since gained the deadtime hold in the PWM gate stage, which releases 1.0
and 1.1 lack (doc/release_notes.rst, Known defect of releases 1.0 and 1.1),
and the loop datapath clock gate of the release 1.2 work. The layout of
main's RTL (03a5ed5), run rebuild-17 (flow of c080f09, one uninterrupted
`make signoff` of a clean clone), ends with

    SIGNOFF FAIL akita_cca (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

and `own: 0 failed`. The only failed items were the three rows of
signoff/pending that the run closed (`nothing fails under the pending row:
remove the row`): setup is +0.294 ns against the +0.15 ns goal, and the worst
data slew 0.761 ns against 0.8 (runs/rebuild_17_make_signoff.rst). The rows
have been removed, but `signoff run` has not been run again since, so
**main's layout is not yet signed off**: the next `make signoff` of main
must print SIGNOFF PASS.
The earlier layout rebuild-15 (RTL of 8d863fa) passed sign-off but lacks
the fix of the hold after a `PWM_DEADTIME` write. rebuild-16 is not a
release run either: its first call stopped in the ECO on an antenna diode
for a clock-rule net, and it went on from the tree stage after the flow fix
8e5da7f (runs/rebuild_16_make_signoff.rst). No release is cut from it.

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

![Final layout](runs/layout_r17.png)

The picture shows the final layout of run rebuild-17 (RTL of 03a5ed5, flow
of c080f09), drawn from its GDS: standard cells in grey, the eight SRAMs in
blue, the TopMetal1 supply straps in light yellow and the double-width clock
wires in red. The control band is in the west, the column of SRAM pairs
from the south edge with the estimator north of it, and the PWM band, with
its dense gated clocks, in the east. runs/layout.png is release 1.1's
layout (rebuild-9).

## RTL freeze and outline

RTL freeze is declared at commit 26c7892. From there on an RTL change needs
a reason from a report, a review finding or a failing test. The freeze has
been lifted twice:

| Commit | Files | Change | Reason |
|---|---|---|---|
| e58b494 | rtl/cca_loop.sv, rtl/akita_cca.sv | clock gate on the loop datapath | the power breakdown of rebuild-9 put 28.1 of 104.7 mW in the 2,249 ungated loop registers |
| 82c1c3d, 8d863fa | rtl/cca_pkg.sv, rtl/cca_regs.sv, rtl/cca_pwm.sv, rtl/cca_pwm_group.sv | deadtime hold in the PWM gate stage | a load event that changed a duty word, or a carrier restart, could turn a switch on less than `PWM_DEADTIME` cycles after its partner turned off (specification, Gate commands) |
| 03a5ed5 | rtl/cca_pwm_group.sv | a `PWM_DEADTIME` write clears every group's jump count | a failing test: after a `PWM_DEADTIME` write, a jump made under the old deadtime held a switch for up to 255 cycles longer than the rule (testbench `+test=deadtime_write`) |

Releases 1.0 and 1.1 are built from the RTL of 26c7892. Release 1.2 was not
cut, and its run rebuild-13 was built from the RTL of e58b494. Run
rebuild-15 was built from the RTL of 8d863fa. The RTL on main, and of run
rebuild-16, is that of 03a5ed5. The outline was computed
from the frozen netlist after scan insertion for 52% utilization and is
fixed in the floorplan: the die is 2,042.88 x 1,459.08 um (2.981 mm2, ratio
1.4001, long side east-west) and the core 2,012.16 x 1,428.84 um. The
frozen netlist filled it to 51.92%, and main's netlist fills it to 52.94%
(rebuild-16).

Every layout change is made by the flow from committed files; no ECO or
metal-change script stands outside it.

## Targets and results

Figures are from rebuild-16, the layout of main's RTL
(runs/rebuild_16_make_signoff.rst). rebuild-17 (runs/rebuild_17_make_signoff.rst)
replaces three of them: setup +0.294 ns (goal met), hold +0.094 ns and the worst
data slew 0.761 ns (pass), and its own checks passed. Its sign-off figures are in
runs/signoff.csv. Release 1.1's figures, from rebuild-9, are in
doc/release_notes.rst.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sweep latency, beat 0 to row 7's shadow write | at most 145 cycles | 142 | sign-off `goals` |
| Estimator rate | at most 24 cycles a coil | 24 | sign-off `goals` |
| Bench runs on the RTL | all pass | 16 of 16 items (12 runs) | sign-off `bench` |
| Coverage, lines and branches | at least 90% | 99.6% and 98.5% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30 and 20 of 20 | sign-off `mutants` |
| Bench on the synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim` |
| Final netlist equal to the synthesized one and to the RTL | proved | pass | sign-off `equiv`, `rtl` |
| Cells | the limit file's 66,000; sign-off allows 1.5 times that | 65,351 logic cells, 89,152 placed with tree, repair and port buffers | sign-off `size` |
| Die area | 2,980,000 to 2,981,500 um2 | 2,980,725 um2 | sign-off `goals` |
| Utilization, cells after scan plus SRAMs over the core | 52% +/- 3% | 52.94% (62.54% on the final layout) | own `floorplan_figures` |
| Power in the window, typical corner | at most 94.47 mW | 85.98 mW | sign-off `goals` |
| Setup, every mode and corner | at least +0.15 ns | +0.106 ns: goal missed (pending); the slack check passes | sign-off `slack`, `goals` |
| Hold, every mode and corner | at least +0.05 ns | +0.093 ns (fast corner) | sign-off `slack`, `goals` |
| Slew and capacitance | 0.8 ns, Liberty capacitance | none over; worst 0.811 ns at u_hall.stage2_data[10] D, slow corner: FAIL (sign-off `electrical`, pending) | sign-off `electrical` |
| Fanout and port buffers | 8 loads, every port buffered | pass | sign-off `electrical` |
| Routing, LVS, parasitics | no open or short | pass | sign-off `routing`, `lvs`, `parasitics` |
| DRC | clean | no marker | sign-off `drc` |
| Antennas, IR drop | clean, drop within 2% | pass; 0.30% drop | sign-off `antenna`, `ir` |
| Clock skew at the ports, register clock slew at typical | 0.5 ns, 150 ps | pass; 0.244 ns; 146 ps | sign-off `clocks` |
| Clock tree slew, every pin, mode and corner | at most 0.4 ns | pass | own `clock_slew` |
| Clock nets above the leaf level on Metal4 and Metal5 at double width and spacing | every net, 0.42 um from other nets | pass; 641 of 641 nets | own `clock_trunk` |
| Scan shift through all eight chains, four-state reset, no TopMetal2 | pass | pass (chains of 1,381 flops and 96) | own `scan_shift`, `four_state`, `topmetal2` |
| Hand-off views read back at an integrating level | agree within 30 ps | pass, worst difference 18 ps | own `handoff_views` |
| Power breakdown against sign-off | within 1% | -0.28% | own `power_breakdown` |

## Status

The verdict of rebuild-17 is SIGNOFF FAIL only on the three pending rows
that it closed, which are now removed, with `own: 0 failed` (see the top of
this file). No `signoff run` has yet printed SIGNOFF PASS on it.

Closed on main since release 1.1:

- Deadtime. A switch never turns on until its partner has been off for
  `PWM_DEADTIME` cycles, whatever moved its comparison: a load event, a
  carrier restart, `PWM_EN` or a settings write (specification, Gate
  commands). The testbench's `+test=deadtime` and its end-to-end check on
  all 256 commands fail on the PWM of release 1.1 and pass on main. The
  hold costs 2,960 logic cells and 293 flops (runs/rtl_01_deadtime_hold.rst).
- Deadtime after a `PWM_DEADTIME` write. A jump made under the old
  deadtime no longer holds a switch after the write, which itself holds
  every group for the new deadtime (RTL of 03a5ed5). `+test=deadtime_write`
  writes 40 after a jump made with 255 and with 0: on the gate stage of
  8d863fa the low sides came on 256 cycles after the jump (836
  mismatches), on main 49 cycles after it, as the model gives.
- Specification, Carrier: outside the legal carrier settings the
  specification no longer promises the deadtime, only that a leg never has
  both switches on.

Open:

- A `make signoff` of main with the pending rows removed must print
  SIGNOFF PASS before the layout counts as signed off. Main's testbench
  has since gained three checks for the survivors of the mutant draws with
  seeds 2 and 3 (doc/verification.rst); gatesim passed 24 of 24 with them on
  rebuild-17's netlists (`signoff run --only gatesim`), but the whole run was
  not repeated.
- The ECO's third round took 1,096 s in rebuild-17, the three rounds
  6,493 s together.
- No release carries the deadtime hold yet; a release run of main is
  needed (one uninterrupted `make signoff` of one commit, then `signoff run
  --release` on it, the hand-off views and release notes).
- The own `clock_trunk`, which failed on rebuild-13 where the ECO had
  buffered an SRAM clock net routed around the held clock wires, passes on
  rebuild-16 too, where the four ECO repeaters went on signal nets. Nothing
  in the flow keeps that route short, so a later layout can meet the same
  detour.
- The clock groups are still balanced on the placement estimate (design
  review K3).
- Sign-off's mutant draws with seeds 2 and 3 leave three survivors that the
  analysis in doc/verification.rst finds unable to change an output (not
  proved), and one mutant of the default draw, `carrier_write` without its
  reset, survives and cannot change an output.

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
sinks a buffer of their own (commits 18dfefb and cab8aba), which closed the
register clock slew that the candidate g-6 failed. The release run
rebuild-13, a clean `make signoff SIGNOFF_ARGS=--record` of commit 28ed014
(runs/rebuild_13_make_signoff.rst), ended with

    SIGNOFF FAIL akita_cca (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

and `own: 1 failed: clock_trunk`, so release 1.2 was not cut.

| Figure | Goal | 1.1 (rebuild-9) | rebuild-13 | rebuild-15 | rebuild-16 |
|---|---|---|---|---|---|
| Power in the window | at most 94.47 mW | 104.97 mW | 82.85 mW | 85.00 mW | 85.98 mW |
| Power over the whole workload | | 92.80 mW | 70.53 mW (power-2) | not measured | not measured |
| Setup, every mode and corner | at least +0.15 ns | +0.334 ns | +0.303 ns | +0.230 ns | +0.106 ns |
| Hold, every mode and corner | at least +0.05 ns | +0.097 ns | +0.099 ns | +0.095 ns | +0.093 ns |
| Register clock slew at typical | at most 150 ps | 101 ps | 117 ps | 85 ps | 146 ps |
| Registers behind a clock gate | | 31.8% | 55.2% | 53.5% | 53.5% |
| Antenna rule | every net | pass | 1 net over (`mem_rdata[146]`, 270.59 against 200) | pass | pass |
| Own `clock_trunk` | pass | pass | fail on `clock_sram2_net` | pass | pass (641 nets) |

rebuild-13's antenna miss was closed by the ECO's antenna buffer
(flow/lib/eco_antenna.tcl), which the ECOs of rebuild-15 and rebuild-16
ran with no violation left. Its `clock_trunk` miss came from an ECO slew repeater on
`clock_sram2_net`, whose route took 1,887 um around the held clock wires
for pins about 400 um away. On rebuild-15 and rebuild-16 no SRAM clock net
took such a detour, and no repeater went on a clock net.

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
runs/rebuild_09_make_signoff.rst has the stage figures. rebuild-15, which
was restarted once, took 2 h 0 min from synthesis to the hand-off views
without its stopped first call, and 55 min for sign-off and the own checks
(runs/rebuild_15_make_signoff.rst). rebuild-16 took about 1 h 25 min for its first call up to the ECO stop, and 2 h 45 min from the tree stage to the hand-off views (drc 2,982 s) in its second
(runs/rebuild_16_make_signoff.rst).

## Release 1.1

doc/release_notes.rst names the release commit, the run, the views with
their checksums (runs/handoff_manifest.txt), what changed against release
1.0, what sign-off leaves unchecked and the open items. The views come from
rebuild-9. `signoff run --release` ran once on the same layout:

    SIGNOFF PASS akita_cca: 30 passed; not applicable: lock, frozen, rebuilt, levels

All six planted faults were caught, and the record check found the run's
figures equal to runs/signoff.csv at the release commit 9adb119. Release 1.0 is commit 19e310e (run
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
  their deadtime defect, and the state of the release 1.2 work.
- runs/: the table of runs and a record of each run that decided something.
