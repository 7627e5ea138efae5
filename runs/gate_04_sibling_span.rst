grt-sib: far leaf sinks on a sibling buffer
===========================================

The sign-off run of the candidate g-6 failed register clock slew at two loop
registers about 600 um from their leaf buffer (runs/gate_03_signoff_g6.rst).
Commit eb6b4f0 gave such far sinks a ``sg13g2_buf_4`` of their own, fed from
the leaf net beside the remaining registers. Read against the corrected
``clock_trunk`` walk, that net then drives a cell that passes the clock on,
so the walk counts it above the leaf level, while the tree stage puts the
clock rule only on nets whose loads all pass the clock on. Every split net
would have been a net in one set and not the other, and ``clock_trunk``
would have failed on all ten. This was found by reading the two rules side
by side, before a release run was started on eb6b4f0.

Commit 18dfefb hangs the far sinks' buffer beside the leaf buffer instead, on
the leaf buffer's own input net, which drives buffers only and keeps its
rule. Where the leaf net's driver is not a buffer or its input net has eight
loads already, the near sinks get a buffer of their own too, so that the
leaf net drives the two buffers only. ``check_clock_levels``
(flow/lib/clock_levels.tcl) stops the tree stage on any clock net that
drives both kinds of load.

Run
---

``make global-route`` in the working build folder on commit 18dfefb's flow
(g-1's placement, which every later commit shares up to the tree stage),
tree stage 197 s and global routing 891 s.

Tree stage (build/flow/cts.log)::

    clock: clknet_5_23__leaf_clock_gate_buffer_corridor_0 has 2 sinks beyond 200 um of its driver, moved onto clkspan_clknet_5_23__leaf_clock_gate_buffer_corridor_0 at (1612.3, 1232.3), a sibling of clkbuf_5_23__f_clock_gate_buffer_corridor_0 on clknet_4_11_0_clock_gate_buffer_corridor_0
    clock: 10 buffers added for far leaf sinks
    clock: every clock net drives either clock-passing cells only or none
    clock: rule clock_trunk (0.4 um wide, 0.42 um apart) on 632 nets above the leaf level
    clock: tree on placement estimate, worst clock tree pin clkbuf_leaf_15_clock_tap_corridor_0/A at 0.197 ns, 0 pins above 0.35 ns

All ten split nets got a sibling; none needed the fallback.

Global routing (build/flow/global_route.log)::

    global route: after global routing, slow setup -3.885 hold -0.091, fast setup 2.426 hold -0.218
    global route: after design repair, slow setup -1.101 hold -0.091, fast setup 2.423 hold -0.218
    global route: after timing repair, slow setup 0.027 hold 0.146, fast setup 2.641 hold -0.003
    global route: after antenna repair, slow setup -0.013 hold 0.146, fast setup 2.641 hold -0.003

Against eb6b4f0's global route (setup -0.017 ns, fast hold +0.048 ns), the
hold repair left one SRAM data input at -0.003 ns (``u_sram_loop`` A_DIN[0],
RSZ-0064) where it had left none; the route stage's ECO repairs hold on the
extracted layout with its own margin. No overflow.

Bad input
---------

``tests/cases/clock_levels/mixed_net.tcl db=build/flow/5_1_tree.odb
net=clkspan_clknet_leaf_18_clock_tap_corridor_0`` passes the check on the
unchanged tree database, hangs a buffer on that leaf net and runs it again::

    clock: every clock net drives either clock-passing cells only or none
    mixed_net: clock: 1 clock nets drive both clock-passing cells and other loads: clkspan_clknet_leaf_18_clock_tap_corridor_0

The release run rebuild-13 repeats this tree stage: its tree log equals this
run's line for line.
