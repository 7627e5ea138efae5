Runs
====

One row per run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with the grade's derates and the functional
mode's case analysis; placement figures use ideal clocks. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells / utilization
   * - `place-1 <place_01_ripple_adders.rst>`_
     - before 0f76c6f
     - placement
     - -2.007
     - -454.863
     - 
     - 
     - 
     - 78,405 / 58.4%
   * - `place-2 <place_02_adders_mapped_for_delay.rst>`_
     - 0f76c6f
     - placement
     - -0.630
     - -19.40
     - 
     - 
     - 
     - 79,949 / 57.4%
   * - `place-3 <place_03_limit_stage_and_restart.rst>`_
     - 156dac5
     - placement
     - +0.031
     - 0.000
     - 
     - 
     - 
     - 78,358 / 56.9%
   * - `cts-1 <cts_01_tree_and_repair.rst>`_
     - place-2 database (0f76c6f), scripts of c7c4c2b
     - clock tree
     - -0.004
     - -0.004
     - +0.103 slow, +0.050 fast
     - 
     - 
     - 81,900 / 59.7%
   * - `grt-1 <grt_01_sram_column_overflow.rst>`_
     - as cts-1
     - global route, failed
     - 
     - 
     - 
     - 11,712
     - not run
     - 
   * - `grt-2 <grt_01_sram_column_overflow.rst>`_ (trial)
     - as cts-1, soft blockages over the channels
     - global route
     - -1.042
     - -282.4
     - -0.527 slow, -0.882 fast
     - 0
     - not run
     - 83,749 / 60.7%
   * - `place-4 <grt_03_channels_cleared.rst>`_
     - 13a990e
     - placement
     - -1.561
     - -41.06
     - 
     - 
     - 
     - 79,247 / 57.2%
   * - `cts-2 <grt_03_channels_cleared.rst>`_
     - 13a990e
     - clock tree
     - 0.000
     - 0.000
     - +0.079 slow, +0.049 fast
     - 
     - 
     - 82,082 / 60.3%
   * - `grt-3 <grt_03_channels_cleared.rst>`_
     - 13a990e, Metal3 and Metal5 reserve 0.3 and 0.15
     - global route, failed
     - 
     - 
     - 
     - 147
     - 
     - 
   * - `grt-4 <grt_03_channels_cleared.rst>`_
     - 13a990e
     - global route
     - -0.065
     - -0.367
     - +0.103 slow, -0.018 fast
     - 0
     - not run
     - 82,831 / 60.8%
   * - `route-1 <route_01_first_detailed_route.rst>`_
     - 13a990e, on grt-4
     - detailed route, failed in antenna repair
     - 
     - 
     - 
     - 
     - 0 router markers
     - 
   * - `cts-3 <grt_05_rebuffer_chain.rst>`_
     - 26c7892 frozen RTL, 2e3a27e
     - clock tree
     - 0.000
     - 0.000
     - +0.064 slow, +0.050 fast
     - 
     - 
     - 83,637 / 60.1%
   * - `grt-5 <grt_05_rebuffer_chain.rst>`_
     - 9cb3c6d
     - global route
     - -1.752
     - -9.419
     - +0.109 slow, +0.034 fast
     - 0
     - not run
     - 84,061 / 60.4%
   * - `grt-6 <grt_05_rebuffer_chain.rst>`_
     - 2e3a27e
     - global route, failed (GRT-0229)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `grt-7 <grt_05_rebuffer_chain.rst>`_
     - 9d2ce60
     - global route
     - -0.091
     - -1.244
     - +0.109 slow, +0.034 fast
     - 0
     - not run
     - 84,032 / 60.4%
   * - `route-2 <route_02_ndr_opens.rst>`_
     - 9d2ce60 flow, 11107db route stage, on grt-7
     - detailed route; sign-off layout checks
     - -0.252 (sign-off)
     - -3.033 (sign-off)
     - -0.047 fast (sign-off)
     - 0
     - 0 router markers; sign-off 91 open clock nets, 179 min-area
     - 84,032 / 60.4%
   * - `eco-1, full-1 <eco_01_full_signoff.rst>`_
     - 5440926, ECO on route-2 before its antenna repair
     - GDS and whole sign-off run
     - -0.387 (sign-off)
     - -15.23 (sign-off)
     - -0.087 fast, -0.036 typical (sign-off)
     - 0
     - 0 router markers; sign-off 91 open clock nets, 176 min-area
     - 84,305 / 60.6%
   * - `grt-8 <grt_08_sram_gap_port_buffers.rst>`_
     - SRAM back gap and port buffers (this commit)
     - global route
     - -0.030
     - -0.037
     - +0.113 slow, +0.033 fast
     - 0
     - not run
     - 84,447 / 60.6%
   * - `rebuild-1 <rebuild_01_make_signoff.rst>`_
     - 5440926, clean clone, make signoff
     - GDS, hand-off views, whole sign-off run and own checks
     - -0.482 (sign-off)
     - -27.29 (sign-off)
     - -0.087 fast, -0.042 typical (sign-off)
     - 0
     - sign-off 84 open clock nets, 166 min-area
     - 84,304 / 60.6%
   * - `ck-1 <ck_01_clock_rebuild.rst>`_
     - 46f6c70, placement of grt-8
     - global route (detailed route stopped)
     - -0.068
     - -0.131
     - +0.144 slow, -0.010 fast
     - 0
     - not run
     - 84,151 / 60.5%
   * - `ck-2 <ck_01_clock_rebuild.rst>`_
     - 78b4964, placement of grt-8
     - global route
     - -0.014
     - -0.039
     - +0.179 slow, +0.049 fast
     - 0
     - not run
     - 83,918 / 60.3%
   * - `rebuild-2 <rebuild_02_make_signoff.rst>`_
     - clean clone, flow f7105e3, views 5b6dd10, make signoff with --record
     - GDS, hand-off views, whole sign-off run and own checks
     - -1.228 (sign-off)
     - -58.16 (sign-off)
     - +0.066 fast (sign-off)
     - 0
     - 0 router markers; sign-off 0 open nets, 1 NW.b1
     - 84,617 / 60.6%
   * - `eco-2 <eco_02_second_round.rst>`_
     - second-round trial by hand on rebuild-2's final database
     - GDS; sign-off stopped after its first checks
     - met (sign-off)
     - 0 (sign-off)
     - met (sign-off)
     - 0
     - sign-off 121 open clock-rule nets
     - 84,312 / 60.6%
   * - `eco-3 <eco_02_second_round.rst>`_
     - committed second round (0761dbc) by hand on rebuild-2's final database
     - GDS, whole sign-off run and own checks
     - -0.092 (sign-off)
     - -0.092 (sign-off)
     - met (sign-off)
     - 0
     - sign-off 0 open nets
     - 84,312 / 60.6%
   * - `rebuild-3 <rebuild_03_fitted_parasitics.rst>`_
     - clean clone of 6a43516 (fitted wire estimates), ECO at 5dcb01f
     - routed layout; ECO round 1; round 2 stopped in check_placement
     - +0.064 routed, -1.334 after ECO round 1 (flow extraction)
     - 0 routed, -36.97 after ECO round 1
     - +0.029 fast routed
     - 0
     - 0 router markers
     - 84,491 / 60.7%
   * - `rebuild-4 <rebuild_04_make_signoff.rst>`_
     - clean clone of b9ef15d, flow 47baaff from placement, ECO 16877d5, make signoff with --record
     - GDS, hand-off views, whole sign-off run and own checks
     - +0.248 (sign-off)
     - 0 (sign-off)
     - +0.096 fast (sign-off)
     - 0
     - 0 router markers; sign-off 0 open nets, 0 DRC markers
     - 84,983 / 60.9%
   * - `eco-5 <rebuild_03_fitted_parasitics.rst>`_
     - the ECO of 16877d5 by hand on rebuild-3's routed layout (trial)
     - ECO rounds 1 and 2 on the flow's extraction
     - +0.160 (flow extraction)
     - 0
     - +0.073 fast
     - 0
     - 0 router markers
     - 
   * - `eco-6 <eco_06_repeaters.rst>`_
     - the ECO of 1b38f17 (repeaters on long nets) by hand on rebuild-4's routed layout (trial)
     - ECO rounds 1 and 2, final layout, sign-off parasitics, slack, electrical, clocks and routing
     - +0.275 (sign-off)
     - 0 (sign-off)
     - +0.096 fast (sign-off)
     - 0
     - 0 router markers; sign-off 0 slew misses, 0 open nets
     - 84,772 / 60.9%
   * - `rebuild-5 <rebuild_06_make_signoff.rst>`_
     - clean clone of 1b38f17 (ECO repeaters), brought to 966d0ad (documents and pending list) during detailed routing, make signoff with --record
     - GDS, hand-off views, whole sign-off run (SIGNOFF PASS) and own checks
     - +0.281 (sign-off)
     - 0 (sign-off)
     - +0.096 fast (sign-off)
     - 0
     - 0 router markers; sign-off 0 open nets, 0 DRC markers
     - 84,983 / 60.9%
   * - `rebuild-6 <rebuild_06_make_signoff.rst>`_
     - clean clone of 966d0ad, make signoff with --record, no restart; hand-off again at fc88b38
     - GDS, hand-off views, whole sign-off run (SIGNOFF PASS), release bars (PASS) and own checks
     - +0.281 (sign-off)
     - 0 (sign-off)
     - +0.096 fast (sign-off)
     - 0
     - 0 router markers; sign-off 0 open nets, 0 DRC markers
     - 84,983 / 60.9%
   * - `trunk-1 <trunk_01_clock_only.rst>`_
     - ``scripts/clock_only_route.tcl method=windows`` of 1be0ed1 on rebuild-6's global-route database (trial)
     - detailed route of the 568 clock-rule nets alone
     - 
     - 
     - 
     - 
     - 0 router markers; 44 clock segments off Metal4 and Metal5 beyond 2 um of a pin
     - 
   * - `trunk-2 <trunk_01_clock_only.rst>`_
     - ``scripts/clock_only_route.tcl method=stacks`` of 1be0ed1 on rebuild-6's global-route database (trial)
     - detailed route of the 568 clock-rule nets alone
     - 
     - 
     - 
     - 
     - 0 router markers; 0 clock segments off Metal4 and Metal5; kit deck's metal and via tables clean
     - 
   * - `trunk-3 <trunk_02_clock_pass_route.rst>`_
     - rebuild-6's global-route database; route stage of 1be0ed1, ECO of dffdf34 (trial)
     - clock pass, signal pass, ECO rounds 1 and 2, final layout, sign-off parasitics, slack, electrical, clocks, routing, lvs and antenna, own clock_trunk
     - +0.334 (sign-off)
     - 0 (sign-off)
     - +0.097 fast (sign-off)
     - 0
     - 0 router markers; own clock_trunk PASS (0 segments off Metal4 and Metal5, least spacing 0.426 um)
     - 84,768 / 60.9%
   * - `rebuild-9 <rebuild_09_make_signoff.rst>`_
     - clean clone of dffdf34, make signoff with --record, no restart (rebuild-7 of e3fe3ef and rebuild-8 of 05ba237 were stopped before their ECO)
     - GDS, hand-off views, whole sign-off run (SIGNOFF PASS), own checks (0 failed) and release bars
     - +0.334 (sign-off)
     - 0 (sign-off)
     - +0.097 fast (sign-off)
     - 0
     - 0 router markers; sign-off 0 open nets, 0 DRC markers; own clock_trunk PASS
     - 85,014 / 60.9%
   * - `trunk-4 <trunk_04_net_set.rst>`_
     - own clock_trunk as corrected in this commit, on rebuild-9's final database (no layout change)
     - own check only
     - 
     - 
     - 
     - 
     - own clock_trunk PASS: 568 nets above the leaf level, 568 with the clock rule, 0 in one set only; least spacing 0.426 um with via metal measured
     - 
   * - `power-1 <power_01_window.rst>`_
     - ``signoff run --only power`` on rebuild-9's final layout (dffdf34), whole run and the new power window
     - power only
     - 
     - 
     - 
     - 
     - power 92.80 mW over the whole run, 104.97 mW in the window (200,040 ns); own power_breakdown PASS at -0.23% of sign-off
     - 
   * - `g-1 <gate_01_loop_gate.rst>`_
     - RTL and tree stage of e58b494, global-route stage of release 1.1
     - tree; global route stopped in setup repair after over 40 minutes
     - -0.004 (tree)
     - 
     - +0.050 fast (tree)
     - 0
     - 11 gate groups on the spines, 94 delay cells, 632 clock-rule nets
     - 83,847 / 60.2%
   * - `g-2 <gate_01_loop_gate.rst>`_
     - g-1's tree; timing repair outside the incremental session (trial)
     - global route
     - -0.806
     - 
     - +0.030 fast
     - 0
     - power in the window at global route 81.97 mW (rebuild-9: 104.13 mW), own power_breakdown
     - 
   * - `g-3 <gate_01_loop_gate.rst>`_
     - as g-2, two rounds (trial)
     - global route
     - -0.658
     - 
     - +0.021 fast
     - 0
     - 
     - 
   * - `g-4 <gate_01_loop_gate.rst>`_
     - g-1's tree; incremental, four moves (trial)
     - global route stopped in setup repair after iteration 320
     - 
     - 
     - 
     - 
     - 
     - 
   * - `g-5 <gate_01_loop_gate.rst>`_
     - g-1's tree; incremental, ``-skip_buffer_removal`` (the flow of ca7d753)
     - global route
     - -0.160
     - 
     - -0.017 fast
     - 0
     - setup repair in about two minutes
     - 
   * - `g-6 <gate_02_route_eco_trial.rst>`_
     - g-5's global routes; route stage and ECO of 505c6b5 by hand (trial)
     - clock pass, signal pass, ECO rounds 1 and 2
     - +0.093 (flow)
     - 0 (flow)
     - +0.080 fast (flow)
     - 0
     - 0 router markers, 0 antenna nets; first stopped in ECO round 1 on a moved clock cell, fixed by locking
     - 85,400 / 61.3%
   * - rebuild-10, rebuild-11
     - clean clones of 8871435 and ca7d753 (rebuild-10) and e34b08e (rebuild-11), make signoff (stopped)
     - stopped in placement, detailed route and the tree stage, each when a trial showed a fault ahead of it
     - 
     - 
     - 
     - 
     - 
     - 
   * - `g-6 sign-off <gate_03_signoff_g6.rst>`_
     - final stage and GDS by hand on g-6's ECO database, whole ``signoff run`` with its own output folder (release candidate of 505c6b5)
     - GDS, whole sign-off run (no hand-off views, no own checks)
     - +0.233 (sign-off)
     - 0 (sign-off)
     - +0.076 fast (sign-off)
     - 0
     - power 82.90 mW in the window; clocks FAIL, register clock slew 272 ps at 2 pins (typical)
     - 
   * - rebuild-12
     - clean clone of 505c6b5, make signoff with --record (stopped)
     - stopped in its second ECO round, after its route and first ECO round had given g-6's figures, because g-6's sign-off failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - `grt-sib <gate_04_sibling_span.rst>`_
     - 18dfefb, tree stage and global route in the working build folder
     - global route
     - -0.013
     - -0.022
     - -0.003 fast
     - 0
     - 10 far leaf sinks on sibling buffers, 632 clock-rule nets, every clock net one kind
     - 85,116 / 61.1%
   * - `rebuild-13 <rebuild_13_make_signoff.rst>`_
     - clean clone of 28ed014, make signoff with --record (release run of 1.2)
     - whole sign-off run and own checks
     - +0.303 (sign-off)
     - 0 (sign-off)
     - +0.099 fast (sign-off)
     - 0
     - SIGNOFF FAIL on antenna (``mem_rdata[146]``); own clock_trunk FAIL on ``clock_sram2_net`` (ECO repeater); power 82.85 mW in the window
     - 85,728 / 61.3%
   * - `t-13 <eco_07_antenna_buffer.rst>`_
     - rebuild-13's second ECO round again with the antenna buffer of ef5a61e (trial)
     - ECO round 2, final stage, partial sign-off
     - +0.303 (sign-off)
     - 0 (sign-off)
     - +0.099 fast (sign-off)
     - 0
     - 1 antenna buffer, 0 antenna violations (flow and sign-off); ``clock_sram2_net`` repeater still in
     - 85,454 / 61.3%
   * - power-2
     - ``signoff run --only power`` on rebuild-13's layout without the power window
     - power over the whole workload
     - 
     - 
     - 
     - 
     - 70.53 mW over 608,431 ns (release 1.1: 92.80 mW); clock 26.70 mW
     - 
   * - `sram-1 <sram_01_buffer_at_pins.rst>`_
     - SRAM clock buffers at their pins (uncommitted change on 1d2e5cf's flow, trial)
     - global route
     - -0.388
     - -5.120
     - -0.103 fast
     - 0
     - change not taken: setup and fast hold worse than grt-sib after antenna repair
     - 85,030
   * - `dt-1 <rtl_01_deadtime_hold.rst>`_
     - c67364d
     - synthesis and floorplan
     - 
     - 
     - 
     - 
     - deadtime count per leg: 67,733 cells without buffers, floorplan check failed (utilization 0.5606)
     - 67,733 / 56.1%
   * - `dt-2 <rtl_01_deadtime_hold.rst>`_
     - 82c1c3d, 8d863fa
     - synthesis
     - 
     - 
     - 
     - 
     - deadtime hold by carrier jumps: 65,090 and 65,341 cells without buffers
     - 65,341 / 52.9%
   * - rebuild-14
     - 82c1c3d, clean clone
     - global route (stopped)
     - 
     - 
     - 
     - 
     - stopped when 8d863fa changed the settings-write rule; floorplan utilization 0.5291, tree stage 87,121 cells
     - 87,121 / 61.4%
   * - `rebuild-15 <rebuild_15_make_signoff.rst>`_
     - 8d863fa, restarted from the tree stage at cab8aba, sign-off at a2124fa
     - ``make signoff SIGNOFF_ARGS=--record``
     - +0.230 (sign-off)
     - 0 (sign-off)
     - +0.095 fast (sign-off)
     - 0
     - 0; SIGNOFF PASS (28 passed), own 0 failed; power 85.00 mW in the window
     - 88,723 / 62.2%
   * - `rebuild-16 <rebuild_16_make_signoff.rst>`_
     - 03a5ed5, clean clone; stopped in the ECO and went on from the tree stage at 8e5da7f
     - ``make signoff SIGNOFF_ARGS=--record``
     - +0.106 (sign-off)
     - 0 (sign-off)
     - +0.093 fast (sign-off)
     - 0
     - 0; SIGNOFF FAIL (26 passed; electrical, goals), own 0 failed; power 85.98 mW in the window
     - 89,152 / 62.54%
   * - `rebuild-17 <rebuild_17_make_signoff.rst>`_
     - 03a5ed5 with the flow of c080f09, clean clone, one call
     - ``make signoff SIGNOFF_ARGS=--record``
     - +0.294 (sign-off)
     - 0 (sign-off)
     - +0.094 fast (sign-off)
     - 0
     - 0; SIGNOFF FAIL only on the three closed pending rows (removed after the run), own 0 failed; power 85.98 mW in the window
     - 89,157 / 62.55%
   * - `rebuild-18 <rebuild_18_make_signoff.rst>`_
     - 1b7a0a5 (RTL of 03a5ed5, flow of c080f09), clean clone, one call
     - ``make signoff SIGNOFF_ARGS=--record``, then ``signoff run --release``
     - +0.294 (sign-off)
     - 0 (sign-off)
     - +0.094 fast (sign-off)
     - 0
     - 0; SIGNOFF PASS (28 passed), own 0 failed; release bars passed (30 passed, 7 of 7 faults); power 85.98 mW in the window; release 1.2
     - 89,157 / 62.55%
