rebuild-3: make signoff from a clean checkout with wire estimates fitted to extraction
======================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
6a43516 with an empty build folder and an empty HOME, starting at 01:31:15.
It reached a routed layout that met setup, and then stopped twice in the
ECO stage. It gave no GDS and no sign-off verdict; its findings went into
rebuild-4.

What changed against rebuild-2
------------------------------

- Wire estimates. rebuild-2 lost 0.68 ns of setup between global routing
  (-0.014 ns) and the routed extraction (-0.693 ns), and came out of the
  detailed router with 476 slew misses at the slow corner. A least-squares
  fit of its extracted wire capacitance and resistance against each net's
  routed length per layer (``scripts/layer_lengths.tcl``,
  ``scripts/fit_layer_rc.py``; 35,444 signal nets, median error 10%) gave
  Metal5 0.193 fF/um where the estimate had 0.086, and 0.44 ohm/um on every
  layer where the estimate had 0.63 to 2.5. ``flow/lib/parasitics.tcl`` now
  carries the fit, scaled by 1.12 at the slow corner and 0.88 at the fast
  one. On the worst path of rebuild-2, the routed wires carried up to 38%
  more capacitance than the global-route estimate.
- SRAM keep-out along the long edges from 1.89 to 2.42 um, for NW.b1 (see
  doc/flow.rst, Floorplan).
- Two sites of padding beside every cell on a clock-rule net (taken out
  again, see below).
- Setup margins of 0.1 ns at global routing and 0.25 ns in the ECO.
- ``clock_trunk`` finds each net by its database object, so the 17 gated
  clock nets that STA names hierarchically are measured.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - Grade, synthesis, floorplan and grid
     - 1 min 12 s
     - 132,836 cells, 62,435 without ABC buffers, 9,470 flops
   * - Placement and scan chains
     - 6 min 47 s
     - 81,567 cells, -0.886 ns on the placement estimate
   * - Clock tree and repair
     - 2 min 16 s
     - 55 delay cells, 568 clock-rule nets, setup met after repair
   * - Global routing, repair, antennas, fill
     - 8 min 9 s
     - no overflow; -3.151 ns on the first global routes with the fitted
       estimate (rebuild-2: -1.884 ns), 0.000 ns after repair
   * - Detailed routing and extraction
     - 32 min 20 s
     - 0 router markers, 52 antenna nets, setup +0.064 ns and hold +0.029
       ns fast on the flow's extraction
   * - ECO, first attempt
     - about 8 min
     - stopped in the antenna repair with GRT-0183 (heap underflow on
       ``mem_rdata[157]``) right after GRT-0273 dropped the rule of
       ``clock_spine_column_repeater_minus1_net``
   * - ECO round 1 (after 5dcb01f)
     - 28 min 39 s
     - 715 cells changed, 1,833 nets routed again, 0 markers, 0 antenna
       nets; setup -1.334 ns on its extraction
   * - ECO round 2
     - 14 min 31 s to the fill
     - 74 cells changed, 715 nets routed again; stopped in
       ``check_placement`` with DPL-0011 (two cells inside the padding) and
       DPL-0033

Findings
--------

With the fitted estimate the routed layout met setup on the flow's
extraction (+0.064 ns, against -0.693 ns on rebuild-2), so the gap between
global routing and extraction is closed at its cause.

The routed layout still had 149 slew misses at the slow corner, up to 2.2
ns: the ``sg13g2_buf_1`` fanout buffers of the scan-enable tree
(``fanout36367`` to ``fanout36377``, pins ``SCE``). Design repair on the
global routes ran with ``scan_en`` held at 0 by case analysis and passed
over those nets as constants, while sign-off's electrical check counts them
in every mode. Resizing the drivers of the nets with a pin over 0.72 ns, on
the routed layout and its extraction with the test controls free, took the
misses from 149 to 1 in three passes (59, 20 and 8 drivers) with setup
unchanged (+0.064 ns).

The ECO's design repair, which inserts buffers, put ``wire38692``
(``sg13g2_buf_1``) on a net that it saw without parasitics; routed, it
drove 0.331 pF at 2.08 ns of slew and took setup from +0.064 ns to -1.334
ns (runs/reports/rebuild3_eco1_worst_setup.txt). rebuild-2 had lost its
setup the same way.

The padding beside clock-rule cells did not reduce the off-layer segments
of ``clock_trunk`` on the routed layout (340 segments, 856 um of Metal2 and
1,614 um of Metal3, against 343 on eco-3), and failed ``check_placement``
once cells from earlier stages stood within it.

Fixes carried into rebuild-4
----------------------------

- Design repair on the global routes runs with the test controls free
  (b9ef15d).
- The ECO resizes slow drivers instead of inserting buffers, in both rounds
  (b9ef15d).
- The global router sees the clock-rule nets without their rule in every
  incremental session of the global-route stage and the ECO (5dcb01f,
  47baaff).
- The padding is taken out (47baaff).

Trial of the new ECO (eco-5)
----------------------------

The resize-only ECO was tried by hand on rebuild-3's routed layout before
rebuild-4 reached its ECO. Its first attempt stopped in setup repair with
RSZ-0074 (``Failed to build tree from global routes for pin
'place21757/X'``), on a net whose driver the electrical passes had just
resized. With the resized nets routed globally before timing repair
(16877d5), both rounds ran through: 55, 13 and then no drivers resized, 811
and then 52 cells changed, and setup +0.160 ns and hold +0.073 ns at the
fast corner on the second round's extraction, with one pin left over the
slew limit (``u_sram_cov.rdata[60]$_DFF_P_/SCD``, 0.81 ns, driven by a flop
at its largest size). No GDS was made from it.
