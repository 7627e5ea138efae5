place-4 to grt-4: logic kept out of the SRAM channels
=====================================================

grt-1 failed because the placer filled the SRAM channels with logic whose
nets cross the SRAMs. An exclusive region per channel for the SRAM wrappers'
cells stopped the global placer with GPL-0307: the nearly empty channel
regions converged long before the rest of the core. Placement now runs in
two passes. A quick wirelength-driven global placement finds where each
pair's wrapper cells want to be; those cells are then moved into their own
channel, clear of the half-row keep-outs, and fixed. Soft blockages cover the
channels during the timing-driven global placement and are removed before
legalization, so later clock and repair buffers may still use a channel.

The column below the stack then held 3,740 wrapper cells, 276 repair buffers
and 11 other cells. At most 25 nets have pins on both sides of an SRAM,
except 233 at ``u_sram_cov``, which run from the top channel to the
estimator north of the stack.

The placement itself reads -1.561 ns with ideal clocks (place-4), against
+0.031 ns for place-3: the paths from ``u_smp.count`` to the SRAM wrappers'
write-data registers, which now sit in the channels, ran through small
buffers left by design repair. Setup repair after the clock tree fixed them
(cts-2: 0.000 ns, 48 gates resized and 26 buffers added).

The first global route of cts-2 (grt-3) left 147 overflowed edges, all on
horizontal layers at the four channels' west mouths, where about 270 nets
leave each channel on Metal3 and Metal5, plus one spot at the east end of
the ``u_sram_cov`` channel. Lowering the routing reserve of Metal3 from 0.3
to 0.2 and of Metal5 from 0.15 to 0.05 removed it (grt-4).

::

    global route: after antenna repair, slow setup -0.065 hold 0.103, fast setup 2.370 hold -0.018
    overflow_markers       0
    cells                  82831
    utilization            0.6076

.. list-table::
   :header-rows: 1

   * - grt-4 step
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - after routing
     - -2.475
     - -0.359
     - -0.558
   * - after design repair
     - -1.186
     - -0.359
     - -0.557
   * - after timing repair
     - -0.026
     - +0.099
     - -0.021
   * - after antenna repair
     - -0.065
     - +0.103
     - -0.018

The worst remaining setup paths run from ``u_loop.valid[13]`` to
``u_sram_regr.wdata_q[33]`` (about ten endpoints between -0.015 and -0.065
ns), and the one hold miss at the fast corner from ``u_sram_cov.rdata[63]``
to a PWM threshold register. On the routed estimate the clock groups spread
from 1.51 to 1.75 ns (1.48 to 1.60 ns on the placement estimate), and
``clock_sram2`` arrives 0.27 ns later than the other SRAM buffers; neither
was traced yet. Rebalancing the groups during global routing stopped
``repair_design`` with EST-0104 in two runs and was dropped. Utilization after
repair, fill aside, is 60.8%, against the 52% that sizes the floorplan.

Detailed routing of grt-4 was started afterwards; its result is recorded
when it ends.
