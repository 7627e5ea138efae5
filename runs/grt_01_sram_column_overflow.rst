grt-1 and grt-2: overflow over the SRAM column
==============================================

Global routing of cts-1 failed with 11,712 overflowed edges, every one
inside the SRAM column on a vertical edge over an SRAM, where the capacity
is zero: the SRAMs block Metal1 to Metal4, and Metal5 runs east-west.

::

    Total 2038823 651752 31.97% 14 / 11 / 11712
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_0_0_clock_tap_channel2

Between 183 and 326 nets have pins both north and south of an SRAM within
the column's width (326 across ``u_sram_cov``); such a net can only pass the
SRAM around its ends. The placer had filled the 75 um channels with about
3,400 cells beyond the SRAM wrappers' own registers: 3,368 other gates, 619
loop registers and 1,380 repair buffers. The router also kept dropping the
clock rule on channel clock nets and restarting, and never converged; it was
stopped twice after about seven minutes. Region adjustments gave 13,389
overflow and the CUGR router 8,942.

A trial (grt-2) with soft placement blockages over the channels routed with
no overflow, but setup fell to -3.19 ns, led by one detour net of 0.58 pF
from ``u_seq.window_mem`` into ``u_regs.cresp_rdata``. Repair on the global
routes brought setup to -1.04 ns and left hold at -0.53 ns slow and -0.88 ns
fast, because clock latency on the worst paths spread from 1.65 to 2.57 ns:
the tree had been balanced on a Metal5 wire estimate, and the routes around
the SRAMs are longer.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - grt-1
     - grt-2 (trial)
   * - Overflow
     - 
     - 11,712
     - 0
   * - Setup WNS, slow (ns)
     - -0.004
     - 
     - -1.042
   * - Hold WNS, slow and fast (ns)
     - +0.103, +0.050
     - 
     - -0.527, -0.882
   * - Utilization
     - 59.7%
     - 
     - 60.7%

The cause lies in placement: logic other than the SRAM wrappers must stay
out of the channels, and the clock tree must be balanced on routed
estimates. Detailed routing, the final database, the GDS and the own checks
on them have not run.
