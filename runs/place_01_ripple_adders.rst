place-1: adders mapped as ripple chains
=======================================

The first placement of the full RTL missed the placement target of -0.375 ns
by a wide margin. Synthesis gave 122,672 cells, of which 65,481 were ABC
buffers (57,191 without them) and 9,171 flops. The core came out at
1,958.88 x 1,391.04 um for 52% utilization.

::

    Startpoint: u_loop.u_mul0.product[10]$_DFF_P_
    Endpoint: u_loop.partial_c6[35]$_DFF_P_
                                        -2.007   slack (VIOLATED)

The worst path ran through about sixty levels of two-input NAND gates, a
ripple carry. The generic ``synth`` script runs its own ``abc -fast`` before
the delay-driven ABC run, and that pass folds the prefix adders of the
technology map back into ripple chains, which the later run cannot undo.

The fix was ``synth -noabc`` in both halves of the synthesis script, so that
the only ABC run is the one mapped for delay at the core period.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - WNS (ns)
     - -2.007
     - -0.630
   * - TNS (ns)
     - -454.863
     - -19.40
   * - Cells without ABC buffers
     - 57,191
     - 61,444

Not checked in this run: hold, routing, the shift mode's timing.
