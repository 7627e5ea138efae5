cts-3 to grt-7: the frozen netlist, and a chain of rebuffer cells
==================================================================

The frozen RTL (commit 26c7892) was placed on the fixed outline and its tree
built as before (cts-3: setup 0.000 ns, hold +0.064 / +0.050 ns slow / fast,
83,637 cells). Global routing then went wrong in its timing repair (grt-5,
commit 9cb3c6d):

::

    global route: after design repair, slow setup -1.376 hold -0.140, fast setup 2.408 hold -0.062
         651* | ... |   -0.341 | ... | u_smp.count\[2\]$_DFF_PN0_/D
    global route: after timing repair, slow setup -1.752 hold 0.109, fast setup 2.477 hold 0.046

The worst path after repair ran from ``u_smp.count[1]`` through a
``sg13g2_nor3_2`` and then 45 ``rebuffer*`` cells of ``sg13g2_buf_1`` in
series, each driving only the next, before it reached ``u_smp.count[2]``.
Setup repair had strung them one at a time on a branch of the sample FIFO's
count that also feeds the SRAM write-data registers in the channels, and
then could not repair the path that it had made.

A procedure now finds runs of six or more such cells and removes them. Run
inside the incremental routing session, right after setup repair, the
removal stopped the router (grt-6, commit 2e3a27e):

::

    [INFO RSZ-0094] Found 629 endpoints with setup violations.
           0* | ... |   -3.928 | ... | u_sram_cov.wdata_q\[51\]$_SDFF_PP0_/D
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (109, 102) usage=65535 limit=2800

The chain is now removed after that session ends, and a second session
repairs design rules, setup and hold again (grt-7, commit 9d2ce60). Design
repair buffers the long branch properly, and setup repair then needs only 6
buffers and 5 pin swaps:

.. list-table::
   :header-rows: 1

   * - Step
     - grt-5 setup, slow (ns)
     - grt-7 setup, slow (ns)
     - grt-7 hold, slow / fast (ns)
   * - after design repair
     - -1.376
     - -1.376
     - -0.140 / -0.062
   * - first setup repair
     - -0.124
     - -0.124 (then 45 cells removed)
     -
   * - second session
     -
     - -0.176, repaired to +0.002
     - +0.109 / +0.051
   * - after antenna repair
     - -1.752
     - -0.091 (TNS -1.244)
     - +0.109 / +0.034

grt-7 has no overflow, 84,032 cells and 60.4% utilization with the tree and
repair buffers (51.9% for the scan-inserted netlist on the same core). Its
worst setup path, from ``u_loop.odd_select[3]`` into the coupling multiplier
``u_loop.u_mul3``, lost 0.09 ns to the diodes of antenna repair.

A trial with a Metal2 routing reserve of 0.65 (against 0.4), meant to ease
detailed routing on Metal2, had not ended its congestion iterations after 26
of 50 and was stopped. The reserve stays at 0.4.
