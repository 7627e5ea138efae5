eco-6: ECO repeaters on the routed layout of rebuild-4 (trial)
==============================================================

rebuild-4 left 7 pins over the 0.8 ns slew limit at the slow corner on two
nets whose drivers were already at their largest size, so the ECO's
resizing could not reach them:

- ``net38135``, driven by the repair buffer ``wire38144``
  (``sg13g2_buf_16``, east of the SRAM column): 2,900 um of routed wire
  (Metal2 346, Metal3 263, Metal4 1,064, Metal5 1,236 um), 0.646 pF. Its
  route runs 450 um down the column's east side to the channel between the
  two lowest SRAMs (y = 145 um), west through it, and 450 um up again to its
  loads at (627, 570) and (880, 928) um. The SRAMs block Metal1 to Metal4
  (their LEF obstructions); over them only Metal5, which also carries the
  straps of the SRAMs' grid, is left, and this route crossed the column in a
  channel instead. ``_211975_/A1`` read 1.239 ns, ``_195716_/A`` 1.166 ns.
- ``mem_rdata[164]``, driven by the flop ``u_sram_param.rdata[36]``
  (``sg13g2_sdfrbpq_2``): 1,165 um of wire, 0.856 ns at its own Q pin and
  0.883 ns at ``place25604/A``.

The ECO of 1b38f17 (``repeat_long_nets``, see doc/flow.rst, Final layout)
was run by hand on a copy of rebuild-4's build folder (``make eco`` then
``make final``, stages up to routing unchanged), with the script before its
join through the pins' own shapes. Round 1:

::

    eco: electrical round 0, 79 pins over 0.72 ns or their capacitance, 30 drivers, 27 resized
    eco: electrical round 1, 12 pins over 0.72 ns or their capacitance, 5 drivers, 1 resized
    eco: electrical round 2, 10 pins over 0.72 ns or their capacitance, 4 drivers, 0 resized
    eco: repeater eco_1_repeater_1 (sg13g2_buf_8) on net38135 at 630.6 87.8 um, 1431 of 2861 um along the wire, driving 3 of 3 loads
    eco: repeater eco_1_repeater_2 (sg13g2_buf_8) on mem_rdata\[164\] at 503.0 757.6 um, 583 of 1165 um along the wire, driving 1 of 3 loads
    eco: _097753_ has pins over the limit (u_apb.creq_wdata[17]$_DFFE_PP_/D, _180843_/Y) on 172 um of wire, shorter than 400 um: no repeater
    eco: mem_rdata\[156\] is not connected on its wire from the driver to place25611, no repeater
    eco: 4 nets with pins over 0.72 ns, 2 repeaters

``mem_rdata[156]`` reached ``place25611`` through the pin of the antenna
diode ``ANTENNA_102`` on the same net; the script as committed in 1b38f17
joins points through the pins' own shapes and reads that net whole (checked
on rebuild-4's routed database). Its pins were at 0.73 ns, under the limit.

Results (flow extraction for the rounds, sign-off for the last line):

.. list-table::
   :header-rows: 1

   * - Step
     - Cells changed / nets routed again
     - Setup slow (ns)
     - Hold fast (ns)
     - Slew misses at 0.8 ns
   * - routed layout of rebuild-4
     - 
     - +0.133
     - +0.027
     - 
   * - ECO round 1 (30 min 27 s)
     - 285 / 2,206
     - +0.113
     - +0.069
     - 0 (functional mode, flow report)
   * - ECO round 2 (20 min 9 s)
     - 30 / 630
     - +0.122
     - +0.080
     - 0 (functional mode, flow report)
   * - ``signoff run --only parasitics,slack,electrical,clocks,routing``
     - 
     - +0.275
     - +0.096
     - 0 in both modes at every corner

The sign-off run (8 min, ``-j 4``) passed parasitics, slack, routing and
clocks, and failed electrical only on its pending row for the 7 pins
("nothing fails under the pending row akita_cca:electrical: remove the
row"); the row was removed in 966d0ad. Its worst slew was 0.746 ns at
``u_hall.stage2_data[20]$_DFF_PN0_/D`` (slow), 0.391 of 0.476 ns typical and
0.313 of 0.38 ns fast at ``u_sram_cov.u_macro/A_DIN[62]``. Each round
routed the 568 clock-rule nets again, and round 1 did so three times (the
repair and two antenna passes, 7 and 4 cells). No drc, lvs or whole
sign-off run was made on this layout; rebuild-6 is the release run of the
flow with this step.
