t-13: antenna buffer in the ECO's second round, on rebuild-13's layout
======================================================================

The release run rebuild-13 failed sign-off's ``antenna`` on one net
(runs/rebuild_13_make_signoff.rst)::

    fail nets: 1 nets break an antenna rule: mem_rdata[146] on Metal2 at _198637_/A1 (ratio 270.59, at most 200.00)

Its second ECO round had run three diode rounds on the net. Read from the
final database, the net's wire climbs from the mux input at (697.9, 424.6)
um on one Metal2 run to (698.4, 716.5) um, where it meets Metal3; the eight
diodes beside the mux are joined to that run by short Metal3 jumps (for
example from x 695.5 to x 697.9 at y 413.3 um), so none of them is on the
run while only Metal2 exists. Each further diode round added another diode
joined the same way.

Commit ef5a61e adds a step after the diode rounds
(``flow/lib/eco_antenna.tcl``): each gate pin that check_antennas still
reports VIOLATED gets a ``sg13g2_buf_8`` at its own place, driving that pin
alone, and the two nets are routed again. The long run then ends at the
buffer's input (gate area 0.7254 um2; the mux input has 0.2262 um2), and
the mux is driven from the buffer's diffusion.

Run
---

The second ECO round of rebuild-13 again, on a copy of its build folder,
with the flow of ef5a61e: ``BUILD_DIR=<copy> ECO_ROUND=2 openroad -exit
-no_init -threads 4 flow/lib/eco.tcl`` from the checkout, then
``flow/lib/finish.tcl`` and the GDS as ``make final`` runs them. Its input,
``6_3_eco_1.odb`` with its extraction, is rebuild-13's own. Up to the diode
rounds the round repeated rebuild-13's line for line (17 cells changed, 41
nets routed, three diode rounds); then::

    eco: antenna buffer eco_2_antenna_1 (sg13g2_buf_8) on mem_rdata\[146\] at 697.4 424.8 um, driving _198637_/A1 alone
    eco: 1 cells new or changed, 2 nets to route again
    eco: 1 antenna buffers, 0 antenna violations left
    eco: on the repaired layout's extraction, func slow setup 0.160 hold 0.264, func typ setup 1.941 hold 0.147, func fast setup 2.770 hold 0.080, shift slow setup 0.160 hold 0.265, shift typ setup 1.941 hold 0.147, shift fast setup 2.770 hold 0.080

with 0 router markers and ``antenna_violations 0``, in 3,375 s (rebuild-13's
round: 2,980 s). The slack on the flow's extraction equals rebuild-13's
second round in every mode and corner.

Sign-off on the trial's final layout
------------------------------------

``signoff run signoff/akita_cca.toml -D stage=<copy>/6_final -j 8 --only
antenna,routing,parasitics,slack,electrical,clocks,goals`` with an output
folder of its own, from the checkout at ef5a61e plus the pending list of
this record's commit, took 6 min 7 s::

    FAIL  antenna      1 of 2 items passed, 73 s
            fail pending/nets: nothing fails under the pending row akita_cca:antenna:nets: remove the row
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        39 of 39 items passed, 178 s
    PASS  routing      6 of 6 items passed, 279 s
    PASS  clocks       16 of 16 items passed, 365 s
    figures: wire_length_um=5.2728e+06 period_ns=7.5 setup_slack_ns=0.3033 hold_slack_ns=0.098751
    SIGNOFF FAIL akita_cca (not signed off): 5 passed; failed: antenna, goals; not run: ...

No net breaks an antenna rule on the trial's layout: the ``antenna`` check
fails only because the pending row for rebuild-13's net has nothing left
under it, and a release run of this flow must go without that row.
``goals`` failed because the power, bench and size figures that it judges
come from checks that this run left out; it says nothing of the layout.
Setup (+0.303 ns) and hold (+0.099 ns) equal rebuild-13's. DRC, LVS and
the rest were not run on the trial.

The trial's layout still carries the ECO repeater on ``clock_sram2_net``,
so its own ``clock_trunk`` would fail as rebuild-13's did; it was not run.
