rebuild-1: make signoff from a clean checkout
=============================================

``make signoff`` ran once on a fresh clone of commit 5440926, with an empty
build folder and an empty HOME, from 17:08:51 to 19:12:05: 2 h 3 min in
all. It rebuilt the graded views, synthesis, every back-end stage, the GDS
and the hand-off views, ran the whole ``signoff run`` (8 jobs) and then the
own checks. Make exited with an error, as it must while checks fail.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Grade and synthesis
     - 1 min 5 s
     - 132,836 cells, 62,435 without ABC buffers, 9,470 flops
   * - Floorplan and power grid
     - 11 s
     - the fixed outline at 51.92%
   * - Placement and scan chains
     - 6 min 23 s
     - floorplan and scan checks pass
   * - Clock tree and repair
     - 2 min 47 s
     - setup 0.000 ns, hold +0.064 / +0.050 ns
   * - Global routing, repair, antennas, fill
     - 9 min 24 s
     - no overflow, setup -0.091 ns
   * - Detailed routing and extraction
     - 35 min 30 s
     - 0 router markers (2,053 s in the router), 66 antenna nets
   * - ECO
     - 20 min 34 s
     - 366 cells changed, 617 nets rerouted, 0 router markers, 0 antenna
       nets, hold +0.148 / +0.050 ns on the route's parasitics
   * - Final database and GDS
     - 1 min 19 s
     - setup -0.694 ns, hold -0.094 ns fast on the flow's extraction
   * - Hand-off views
     - 1 min 17 s
     - views of the three corners
   * - Supply points and ``signoff run``
     - 35 min 10 s
     - see below; drc took 2,108 s
   * - Own checks
     - 9 min 34 s
     - see below

Sign-off, with the pending list of that commit:

::

    SIGNOFF FAIL akita_cca (not signed off): 7 passed; failed: gatesim, equiv, structure, crossings, placement, macros, grid, antenna, power, ir, corners, clocks, sdc, constrained, exceptions; open: routing, drc, lvs, parasitics, slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail setup/func/slow_1p08V_125C: -0.48181 ns (at least 0), u_sram_ref0.rdata[46]$_DFF_P_/Q to u_loop.u_mul1.sum_q[25]$_DFF_P_/D; 111 of 19539 endpoints miss, by 27.29 ns in all
    fail hold/func/fast_1p32V_m40C: -0.086979 ns (at least 0), ...; 86 of 19532 endpoints miss, by 3.803 ns in all
    fail opens: 84 of 85140 signal nets open: clk_apb (clock_apb_root/A on Metal1 at 119.120 996.237 um does not reach port clk_apb), ...
    fail rule/M4.d: 72 ...   fail rule/M5.d: 94 ...

Every check listed as failed failed only on a pending row that had nothing
left under it, which the rows of later commits no longer have. The open
checks repeat full-1, with 84 clock nets opened by the ECO's reroute instead
of 91; drc found only the min-area markers of those nets. The layout
differs from eco-1 in detail, because eco-1's route stage ran in two
sessions.

Own checks: scan_shift, four_state and topmetal2 pass. clock_slew failed at
every corner, because the scripts of that commit still gave it the kit's
magic rules (83 pins over 0.4 ns slow); clock_trunk stopped on a net whose
name it could not find, and floorplan_figures on an unset variable. All
three were corrected after 5440926 and passed or failed as recorded for
final-1 in eco_01_full_signoff.rst, so the own checks of the current
commit have not yet run in a clean rebuild.
