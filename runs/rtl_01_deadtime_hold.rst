Deadtime hold in the PWM gate stage (dt-1, dt-2)
=================================================

The PWM set each switch straight from a comparison of the active duty word
with a threshold offset by DT. That gives DT cycles between a leg's two
switches only while the word stays constant and the triangle moves by one
count a cycle. A load event that changed a word, or a carrier restart that
moved the triangle, moved both comparisons at once: on a restart with every
duty at zero, group 3's high sides went off and its low sides on in the same
cycle, and on a peak load with words swinging between +797 and -798 the
high side of leg A turned on 36 cycles after its low side turned off (1
cycle with ``DMAX`` 0x7FFF and ``VDT`` 0). The only interlock kept a low side
off while its high side was wanted in the same cycle.

Two designs of the hold were synthesized with the flow's synthesis script
(``make synth``, same Yosys and ABC script as every run) and taken to the
floorplan check.

dt-1, a count per leg (c67364d)
-------------------------------

Each of the 128 legs counted the deadtime down from the last cycle in which
either switch was on, and a switch could turn on only when the count had
run out or it was itself the last on. This is exact for every cause, but it
costs an 8-bit counter, its reload and its zero detect in each leg:

.. code-block:: text

   first form, turn-off taken from gate_next:  cells_without_buffers 71007, flops 10768
   c67364d, reload from the gate flops:        cells_without_buffers 67733, flops 10647
   Error: floorplan.tcl, 56 floorplan: utilization 0.5606 on the fixed outline, outside 0.52 +/- 0.03

A third form, the count on a shift register whose feedback ends in zero,
gave 68,407 cells without buffers and was not taken. Each form is over the
limit file's 66,000 cells, and the count per leg also breaks the outline's
utilization band, so c67364d was not taken to placement.

dt-2, a hold by carrier jumps (82c1c3d, 8d863fa)
------------------------------------------------

While the carrier and the words move smoothly the thresholds alone give
exactly DT cycles, so a timer is only needed after a jump of the
comparisons. Each group counts the deadtime from its last jump (the cycle
after a load event, and the cycle after a restart that moves the phase) and
from its last cycle with any switch on, and each leg keeps one flop, which
switch was on last. A switch may turn on when its partner is off and either
it was the last on or no jump fell in the last DT cycles. A write of
``PWM_PEAK``, ``PWM_DEADTIME`` or a ``GROUP_OFFSET`` stops every turn-on in a
group until the whole group has been off for DT cycles. In 82c1c3d the
write itself restarted that count, so a group that had long been off still
waited DT cycles after each write. The testbench writes the carrier settings
with the PWM off and enables it a few APB transfers after the last one,
which could fall inside that wait, so 8d863fa restarts the count only on a
``PWM_DEADTIME`` write, where a larger deadtime must be waited out in full.
The rule is in the specification, Gate commands.

Near a turning point of an unchanged word, a leg whose partner turned off
before the load event cannot want its other switch within DT cycles after
it, because the triangle turns back first, so the hold never delays a
switch in smooth operation. A switch whose partner turned off in the DT
cycles before a jump waits until DT cycles after the jump, which can be
longer than DT from the turn-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (0273809)
     - dt-1 (c67364d)
     - dt-2 (82c1c3d)
     - dt-2 (8d863fa)
   * - Cells without buffers
     - 62,381
     - 67,733
     - 65,090
     - 65,341
   * - Flops
     - 9,470
     - 10,647
     - 9,761
     - 9,763
   * - Floorplan check, utilization
     - pass
     - fail, 56.06%
     - pass, 52.91% (rebuild-14, stopped in global routing)
     - pass, 52.93% (rebuild-15)

Timing and the rest of sign-off are in the record of rebuild-15, which passed.
