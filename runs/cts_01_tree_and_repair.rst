cts-1: planned clock tree and repair
====================================

The clock tree was built on the placement of place-2 as the plan draws it: a
trunk from ``clk_core`` that drives five spine drivers and three clock-gate
drivers, 25 taps, four SRAM clock buffers and the 17 clock gates, each moved
to the middle of its registers with a buffer beside it. OpenROAD's tree
builder makes only the leaf level (43 nets, clusters of at most eight).
Delay cells (136 of ``sg13g2_buf_2``) balance the groups, whose mean
latency at the slow corner went from 0.99 to 1.70 ns on the first tree to
1.59 to 1.71 ns. The double-width, double-spacing rule sits on 560 clock
nets; the grade script's form of the rule (``Metal4:0.4 Metal5:0.4``) is
read by OpenROAD as a layer range and ignored (ODB-1009), so the stage
writes ``Metal4:Metal5 0.4``.

The SRAM clock pins are fed from an earlier tap, with the offset taken from
the first tree:

.. list-table::
   :header-rows: 1

   * - Slow corner, before repair
     - First tree
     - Final tree
   * - SRAM clock pins (ns)
     - 0.91 to 0.93
     - 0.76 to 0.78
   * - Channel registers, tap means (ns)
     - 1.41 to 1.44
     - 1.60 to 1.63
   * - Worst SRAM input hold, slow and fast (ns)
     - -0.62 and -0.32
     - -0.075 and -0.071
   * - Worst read-capture setup (ns)
     - +0.65
     - +1.21

::

    setup_wns_slow_ns      -0.004
    hold_worst_slow_ns     0.103
    hold_worst_fast_ns     0.050
    cells                  81900
    utilization            0.5972

Timing repair ran with ``scan_en`` and ``test_mode`` at 0. With them free it
started at -2.08 ns on the test enable of a PWM clock gate, a path that no
sign-off mode times. Worst register clock-pin slew is 0.13 ns at the slow
corner.

The tree, its hold buffers and repair raise utilization from 0.569 to
0.597, above the floorplan's 0.52 +/- 0.03, which the own floorplan script
will report at the final stage.
