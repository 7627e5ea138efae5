Akita-CCA specification
=======================

Akita-CCA is the coil current control array of a planar-motor amplifier
controller. One block drives one 8x8 coil tile. Every 12.5 us it takes 64
measured coil currents and a bus voltage from the ADC front-end and 64
current references with back-EMF feedforward from the motion controller,
closes 64 PI current loops, and writes 64 H-bridge duties to a PWM unit that
drives 256 gate commands. A recursive least-squares (RLS) estimator fits the
resistance and inductance of every coil online, and the loop uses the new
estimates from the next period on. An APB4 port on its own clock configures
the block and reads back estimates.

The block is built on IHP SG13G2 for a 15-year continuous-duty grade, at
133 MHz (``clk_core``, 7.5 ns) and 50 MHz (``clk_apb``). It is hardened as
one flat level, ``akita_cca``. Ports and registers are given in the
interface specification. This document gives the behaviour, the arithmetic
to the bit, the schedule and the internal structure.

Conventions
-----------

Cycle numbers count ``clk_core`` rising edges. A register's value "in cycle
t" is the value it holds after edge t. An input is "accepted in cycle t" when
valid and ready are both high in cycle t (sampled at edge t+1).

The arithmetic uses these operators on integers of unlimited width:

.. list-table::
   :header-rows: 1

   * - Operator
     - Meaning
   * - ``a >>> s``
     - arithmetic shift right, rounding toward minus infinity (floor of a/2^s)
   * - ``sat(x, n)``
     - x clamped to the signed n-bit range [-2^(n-1), 2^(n-1)-1]
   * - ``clamp(x, lo, hi)``
     - x limited to [lo, hi]
   * - ``sign(x)``
     - +1, 0 or -1
   * - ``x[h:l]``
     - bits h to l of the two's-complement word, as a signed value when the
       quantity is signed

Every product is exact, and every sum is exact before the stated shift and
saturation. The reference model implements exactly these formulas.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit of one LSB
     - Range
   * - Current (measured, reference, change)
     - signed 16
     - 2^-10 A
     - +/-32 A
   * - Voltage (feedforward, demand)
     - signed 16
     - 2^-9 V
     - +/-64 V
   * - Voltage (bus, ``VLIMIT``, ``VDT``)
     - unsigned 16
     - 2^-9 V
     - 0 to 128 V
   * - Integrator state ``x``
     - signed 20
     - 2^-13 V
     - +/-64 V
   * - Stored applied voltage ``v1``, ``v2``
     - signed 14
     - 2^-7 V
     - +/-64 V
   * - Proportional gain ``Kp``
     - unsigned 16
     - 2^-8 V/A
     - 0 to 256 V/A
   * - Integral gain ``Ki`` (per sweep)
     - unsigned 16
     - 2^-12 V/A
     - 0 to 16 V/A
   * - Resistance estimate ``R``
     - signed 24
     - 2^-15 ohm
     - +/-256 ohm
   * - Inductance estimate ``L`` (as L/T, T = 12.5 us)
     - signed 24
     - 2^-12 ohm
     - +/-2048 ohm
   * - Coupling coefficient (as M/T)
     - signed 16
     - 2^-4 ohm
     - +/-2048 ohm
   * - Duty ``d``
     - signed 16
     - 2^-15 of full bridge voltage
     - +/-1
   * - Duty offset ``o`` (PWM word)
     - signed 13
     - one carrier count
     - +/-PEAK/2
   * - Covariance ``p11``, ``p22``, ``p12``
     - signed 24
     - 2^-16 (normalised)
     - 
   * - Forgetting factor ``LAMBDA``
     - unsigned 24
     - 2^-16
     - 
   * - ``INV_LAMBDA`` (1/lambda)
     - unsigned 24
     - 2^-22
     - 

With T = 12.5 us, a 1 mH coil has L/T = 80 ohm, stored as 327,680.

Streams
-------

Samples
~~~~~~~

A sample sweep is 17 beats on ``smp_data``. Beat 0 carries the bus voltage in
bits 15:0, and bits 63:16 are ignored. Beats 1 to 16 carry four currents each
in coil order: beat j holds coil 4(j-1)+q in bits 16q+15:16q. ``smp_last``
must be high on beat 16 and low on every other beat.

The sample input counts beats. A framing error sets ``STATUS.FRAME_ERR``:

* ``smp_last`` high on beat j < 16 (beat 0 included): beat j is used, the
  sweep is truncated there, and the next beat is beat 0 of a new sweep. Coils whose currents did
  not arrive are processed with their previous measured current (``i_p``
  from the loop state) and their regressor is marked invalid.
* ``smp_last`` low on beat 16: the sweep completes normally, and later beats
  are discarded up to and including the next beat with ``smp_last`` high.
  The beat after that is beat 0.

A sweep that follows a truncated sweep writes every regressor invalid.

The sample input holds at most four beats of currents (a 4-deep FIFO), so
``smp_ready`` can fall during a sweep. ``smp_ready`` is low:

* while the core domain is in reset and during memory initialization;
* while the FIFO is full;
* for beat 0, up to and including the cycle of the previous sweep's row 7
  shadow write.

References
~~~~~~~~~~

A reference sweep is 64 beats on ``ref_data``, one coil each, in coil order,
with ``ref_last`` on beat 63. Bits 15:0 are the current reference ``i_r``,
bits 31:16 the back-EMF feedforward voltage ``v_e``, and bits 63:32 are
ignored. A ``ref_last`` on any other beat, or a beat 63 without it, sets
``STATUS.FRAME_ERR``. An early ``ref_last`` completes the set with the beats
received, and the coils not received keep reference zero and change zero. A
missing ``ref_last`` completes the set at beat 63. The beats after it are
discarded once the swap has happened, up to and including the next beat with
``ref_last``.

Reference banks
---------------

Two SRAMs (``ref0``, ``ref1``) hold the reference ping-pong. At any time one
bank is active (read by sweeps) and the other is the fill bank. Each bank is
empty, filling or complete. Both are empty after reset and after
``CTRL.INIT``, and bank 0 is active.

For each beat k of a reference sweep the reference input reads coil k of the
active bank, computes the commanded change

``dI = sat(i_r - i_r_active[k], 16)``

where ``i_r_active[k]`` is zero if the active bank is empty, and writes the
word {dI, v_e, i_r} to coil k of the fill bank. It also latches the changes
of coils 0 to 7 into a standby window as it writes them, so a sweep never
waits for preload reads. Coil 8's change comes with the second read of slot 0.

A complete set becomes active at the next beat 0 only if its last write
landed before that sweep's first read of the bank. The cut-off is stated at
the ports: a set whose ``ref_last`` is accepted in cycle t is used by a sweep
whose beat 0 is accepted in cycle t+5 or later. A sweep whose beat 0 is
accepted in cycle t+4 or earlier uses the previous active bank. At the swap
the fill bank becomes active and fresh, the old active bank becomes the empty
fill bank, and the standby window is copied into the coupling window. During
that sweep the reference input writes zero to all 64 words of the new fill
bank, so a later set that ends early leaves the coils it did not reach at
zero.

``ref_ready`` is low:

* while the core domain is in reset and during memory initialization;
* from the cycle after the set completes (``ref_last`` accepted, or beat 63
  without it) until the swap;
* from the cycle after beat 0 of a sample sweep is accepted, up to and
  including the cycle of that sweep's row 7 shadow write, because the loop
  reads the active bank twice per slot.

A set that is still filling at beat 0 keeps filling the same bank after the
sweep. Every sweep that starts without a swap reuses the active bank with
every change taken as zero and sets ``STATUS.REF_STALE``. An empty active
bank reads as zero reference, zero feedforward and zero change. The stored
changes are used only by the first sweep after a swap (the bank is fresh);
later sweeps on the same bank take every change as zero.

Sweep schedule
--------------

Beat 0 of a sample sweep is accepted in cycle 0. Coil k is processed in a
two-cycle slot. Slots are aligned to a free-running phase bit: the slot's
first cycle is phase 0, its second phase 1. The latency of the sweep runs
from cycle 0 to the cycle in which row 7's shadow registers are written. It
must not exceed 145 cycles with samples offered every cycle. The budget is 2
cycles to coil 0's first SRAM read (3 when beat 0 falls on phase 1), 126
cycles for the other 63 slots, and at most 14 cycles from a coil's SRAM read
to its shadow write, which gives 143.

Coil k's slot starts in the first phase-0 cycle after both the cycle in
which its current's beat (beat 1+floor(k/4)) is accepted and coil k-1's
slot. After a truncating beat, each missing coil takes the next slot, from
the first phase-0 cycle after that beat is accepted.

The loop pipeline of coil k counts from its phase-0 read request in cycle R:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - R
     - read loop state, gains, coupling, parameters and active reference
   * - R+1
     - read the active reference of coil k+8
   * - R+3
     - read data in the capture registers, error, first products
   * - R+6
     - regressor write (``regr_written``)
   * - R+7
     - voltage limit and deadtime compensation
   * - R+10
     - bus-voltage scaling and duty clamp
   * - R+13
     - loop state write, and the row's shadow write when k mod 8 = 7

A sweep with samples offered every cycle therefore writes row 7's shadows in
cycle 141, or 142 when beat 0 falls on phase 1.

SRAM use per slot
~~~~~~~~~~~~~~~~~

Each SRAM is single-port: one read or one write per cycle. A request in
cycle t is registered at the wrapper's input in cycle t+1, the macro reads or
writes at edge t+2, and read data is in the wrapper's capture register in
cycle t+3.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Phase 0
     - Phase 1
     - Other users, lowest priority last
   * - loop state
     - read coil k
     - write back an earlier coil
     - APB (outside sweeps in practice)
   * - gains
     - read coil k
     - free
     - APB
   * - coupling
     - read coil k
     - free
     - APB
   * - reference, active
     - read coil k
     - read coil k+8 (k < 56)
     - reference input (change read), APB
   * - reference, fill
     - none
     - none
     - reference input (write), APB
   * - parameters
     - read coil k
     - estimator
     - APB
   * - covariance
     - none
     - estimator
     - APB
   * - regressor
     - write an earlier coil
     - estimator
     - APB

Memory initialization has priority over every user, then the loop, then the
reference input, then the estimator, then APB. The estimator dispatches its
accesses on phase 1 only, and the loop never uses phase 1 of the
parameter, covariance or regressor SRAMs, so the estimator is never refused.
An APB access is served in the first cycle in which no other user requests
that SRAM.

Memory words
~~~~~~~~~~~~

Every SRAM word is 64 bits, one per coil, at address k.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits
     - Field
   * - loop state
     - 19:0, 35:20, 49:36, 63:50
     - ``x``, ``i_p`` (last measured current), ``v1`` (applied voltage of the
       previous sweep), ``v2`` (of the sweep before)
   * - gains
     - 15:0, 31:16, 63:32
     - ``Kp``, ``Ki``, unused (written, read back, not used)
   * - coupling
     - 15:0, 31:16, 47:32, 63:48
     - ``mN``, ``mS``, ``mE``, ``mW``
   * - reference
     - 15:0, 31:16, 47:32, 63:48
     - ``i_r``, ``v_e``, ``dI``, zero
   * - parameters
     - 23:0, 47:24, 55:48, 63:56
     - ``R``, ``L``, ``p12[23:16]``, zero
   * - covariance
     - 23:0, 47:24, 63:48
     - ``p11``, ``p22``, ``p12[15:0]``
   * - regressor
     - 15:0, 31:16, 47:32, 48, 63:49
     - ``phi1``, ``phi2``, ``y``, ``valid``, zero

Loop arithmetic
---------------

Tile geometry
~~~~~~~~~~~~~

Coil and bridge k sit at tile row r = floor(k/8) and column c = k mod 8. Row
0 is the north row. The four neighbours of coil k are N (k-8, if r > 0), S
(k+8, if r < 7), W (k-1, if c > 0) and E (k+1, if c < 7). A neighbour outside
the tile contributes zero. Note that coil k-1 is not a neighbour when c = 0.

Per sweep
~~~~~~~~~

From the bus voltage ``vbus`` of beat 0 and the registers ``DMAX``,
``VDT``, ``VLIMIT``, ``VBUS_FLOOR`` and ``PWM_PEAK``:

1. ``floor_hold = (vbus < VBUS_FLOOR)``. While it holds, the gates are held
   low (see PWM) and ``STATUS.BUS_FLOOR`` is high.
2. ``vb = max(vbus, 1)``; ``z`` is the number of leading zeros of ``vb`` as a
   16-bit word; ``m = vb << z``; ``recip = min(65535, floor(2^31 / m))``.
3. ``t = ((DMAX * vbus) >> 15) - VDT``; ``vlim = min(VLIMIT, max(t, 0))``.

The reciprocal must be ready before coil 0 reaches its scaling step, and
``vlim`` one cycle before coil 0's voltage limit step, because the loop
forms the limited and compensated candidates a stage ahead.

Per coil
~~~~~~~~

Inputs for coil k: the measured current ``i_m``, the active reference word
(``i_r``, ``v_e``, ``dI``; all zero if the bank is empty, ``dI`` zero unless
fresh), the neighbours' changes ``dN``, ``dS``, ``dE``, ``dW`` (zero outside
the tile or when not fresh), the gains, the coupling word, ``r = R[23:8]`` and
``l = L[23:8]`` from the parameter word (the loop ignores bits 63:48), and the
loop state.

1. ``e = sat(i_r - i_m, 16)``
2. ``p = (Kp * e) >>> 9``
3. ``xi = x >>> 4``
4. ``fr = (r * i_r) >>> 8``
5. ``fl = (l * dI) >>> 5``
6. ``fc = (mN*dN + mS*dS + mE*dE + mW*dW) >>> 5``
7. ``vd = p + xi + fr + fl + fc + v_e``
8. ``vc = clamp(vd, -vlim, vlim)``; ``lim_hi = (vd > vlim)``;
   ``lim_lo = (vd < -vlim)``
9. ``vo = vc + sign(i_r) * VDT``
10. ``dr = (vo * recip) >>> (16 - z)``
11. ``d = clamp(dr, -DMAX, DMAX)``; ``duty_hi = (dr > DMAX)``;
    ``duty_lo = (dr < -DMAX)``
12. ``o = (PWM_PEAK * d) >>> 16``, the PWM word of bridge k.

Integrator with anti-windup:

13. ``inc = (Ki * e) >>> 9``. The increment is zero when
    (``lim_hi`` or ``duty_hi``) and e > 0, or when (``lim_lo`` or
    ``duty_lo``) and e < 0. Integration therefore stops in the saturated
    direction whenever either the voltage limit or the duty clamp changes the
    demand.
14. ``x' = 0`` if ``hold_int``, else ``sat(x + inc, 20)``. ``hold_int`` is
    high when ``CTRL.PWM_EN`` is low or ``floor_hold`` holds for this sweep.
    Like the other per-sweep values, ``PWM_EN`` is sampled for ``hold_int``
    when beat 0 is accepted.

Loop state write-back: ``x'``, ``i_p' = i_m``,
``v1' = sat((vc - v_e) >>> 2, 14)``, ``v2' = v1``. The stored applied
voltage is the limited demand less the back-EMF feedforward, before deadtime
compensation, because the compensation only restores the voltage that the
deadtime removes.

Regressor
~~~~~~~~~

The regressor of coil k in sweep n describes the sample interval that ended
with this sweep's sample. During that interval the bridge applied the duty
of sweep n-2 until its group's load event took sweep n-1's row, then sweep
n-1's duty. The PWM measures for each group g the share ``w_g`` (0 to 64,
in 64ths of the interval) that followed that load (see PWM). For coil k of
group g:

* ``phi1 = (i_m + i_p) >>> 1``
* ``phi2 = sat((i_m - i_p) << 3, 16)``
* ``ya = v2 + (((v1 - v2) * w_g) >>> 6)``, ``y = sat(ya << 2, 16)``
* ``valid`` is high only if: the coil's current arrived in this sweep, the
  previous sweep was not truncated, the gates were not held low at any time
  during the interval (``held`` from the PWM is low), and this is not the
  first sweep after reset or ``CTRL.INIT``. A coil whose current arrived
  before a truncation in this sweep is therefore valid, because its
  regressor may be written before the truncating beat arrives.

The factor 8 on ``phi2`` gives the current change a useful range, so ``L``
holds L/T with an LSB of 2^-12 ohm while ``phi2`` counts 2^-13 A.

Estimator
---------

Equations
~~~~~~~~~

The estimator fits y = R * phi1 + L * phi2 for each coil. It updates coil j
of pass n after sweep n has written coil j's regressor, and writes the new
parameter and covariance words back, so the loop reads the new R and L from
sweep n+1 on. With ``EST_EN`` low no pass starts. A pass in progress when
``EST_EN`` is cleared dispatches its remaining coils, and ``EST_BUSY`` falls
after its last write-back.

For coil j it reads the regressor (``phi1``, ``phi2``, ``y``, ``valid``),
the parameter word (``th1 = R``, ``th2 = L``, ``p12[23:16]``) and the
covariance word (``p11``, ``p22``, ``p12[15:0]``). The update is skipped
(nothing is written) if ``valid`` is low, or if ``|phi1| < EST_EXC_TH`` and
``|phi2| < EST_EXC_TH``. Otherwise:

1. ``yh = sat((th1*phi1 + th2*phi2) >>> 16, 24)``
2. ``e = sat(y - yh, 24)``
3. ``g1 = sat((p11*phi1 + p12*phi2) >>> 15, 24)``
4. ``g2 = sat((p12*phi1 + p22*phi2) >>> 15, 24)``
5. ``s = sat((phi1*g1 + phi2*g2) >>> 15, 24)``
6. ``den = max(LAMBDA + s, 1)``; ``rd = min(2^23 - 1, floor(2^39 / den))``
7. ``k1 = sat((g1*rd) >>> 23, 24)``; ``k2 = sat((g2*rd) >>> 23, 24)``
8. ``th1' = sat(th1 + ((k1*e) >>> 15), 24)``;
   ``th2' = sat(th2 + ((k2*e) >>> 15), 24)``
9. ``q11 = p11 - ((k1*g1) >>> 16)``; ``q12 = p12 - ((k1*g2) >>> 16)``;
   ``q22 = p22 - ((k2*g2) >>> 16)``
10. ``a11 = (q11*INV_LAMBDA) >>> 22``, and likewise ``a12``, ``a22``
11. If ``a11 > EST_P_CEIL`` or ``a22 > EST_P_CEIL``, then ``b = q`` for all
    three terms (the division by lambda is omitted), else ``b = a``.
12. ``p11' = clamp(b11, 1, EST_P_CEIL)``; ``p22' = clamp(b22, 1,
    EST_P_CEIL)``
13. If ``b12*b12 > p11'*p22' - ((p11'*p22') >> 4)``, then
    ``p12' = sign(b12) * ((min(p11', p22') * 15) >> 4)`` (sign +1 for zero),
    else ``p12' = sat(b12, 24)``.

Step 11 stops a coil whose regressor carries little information from growing
the covariance as P/lambda, and step 13 keeps p12 squared below
(15/16) p11 p22, so the covariance never becomes singular. Step 6 divides;
every other step is a product, 20 products in all.

Covariance bounds and threshold together handle an idle coil: below the
excitation threshold nothing changes, and just above it the diagonal stays at
the ceiling without division by lambda.

Schedule
~~~~~~~~

``ESTIMATOR_MULTIPLIERS`` (1 or 2) sets the number of 24x24 multipliers. A
new coil is dispatched every 24 cycles with one multiplier and every 12 with two,
and coils overlap (three in flight with one multiplier, five with two).
The divider accepts a new operand at the coil rate. The per-coil schedule
(cycle of every read, product, division and write) is given in the estimator
schedule table below. A pass starts when the regressor of coil 0 of the
sweep has been written. The slot grid starts at the core reset and never
restarts. A coil takes the first slot of either lane after its regressor
write, so coil 0 waits up to 23 cycles (11 with two multipliers). A pass
takes 64 dispatch intervals plus the latency of one coil: 1,536 cycles plus
the latency with one multiplier, against 1,667 cycles between sweeps.

If beat 0 of the next sweep is accepted before the pass has dispatched its last
coil, the coils not yet dispatched skip this update and ``STATUS.EST_OVERRUN`` is
set. Coils already dispatched complete.

``EST_COIL_CYCLES`` reads the largest number of cycles between the dispatch of
two consecutive coils in the last complete pass.

.. _estimator-schedule:

Estimator schedule table
^^^^^^^^^^^^^^^^^^^^^^^^

Every coil follows the schedule below, counted from its dispatch cycle (cycle
0, a phase-1 cycle). A product whose operands are selected in cycle t is
available in cycle t+3, and the second product of a sum, or a product with a
stored term added, completes in the same cycle as a single product. The
estimator registers (``EST_LAMBDA``, ``EST_INV_LAMBDA``, ``EST_EXC_TH`` and
``EST_P_CEIL``) are sampled in cycle 0 and used for the whole coil.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Product started
     - Other steps
   * - 0
     -
     - read requests for the regressor, parameter and covariance words
   * - 3
     -
     - read data taken from the capture registers
   * - 4
     - p11 * phi1
     - skip decision (``valid`` and excitation)
   * - 5
     - p12 * phi2, plus the previous product
     -
   * - 6
     - p12 * phi1
     -
   * - 7
     - p22 * phi2, plus the previous product
     -
   * - 8
     - th1 * phi1
     - g1
   * - 9
     - th2 * phi2, plus the previous product
     -
   * - 10
     - phi1 * g1
     - g2
   * - 11
     - phi2 * g2, plus the previous product
     -
   * - 12
     -
     - yh and e
   * - 14
     -
     - s
   * - 15
     -
     - den, loaded into the divider
   * - 16 to 37
     -
     - division, one quotient bit per cycle
   * - 38
     - g1 * rd
     - last quotient bit and the limit give rd
   * - 39
     - g2 * rd
     -
   * - 41
     - k1 * g1, negated, plus p11 * 2^16
     - k1
   * - 42
     - k2 * g2, negated, plus p22 * 2^16
     - k2
   * - 43
     - k1 * g2, negated, plus p12 * 2^16
     -
   * - 44
     - q11 * INV_LAMBDA
     - q11
   * - 45
     - q22 * INV_LAMBDA
     - q22
   * - 46
     - q12 * INV_LAMBDA
     - q12
   * - 47
     - k1 * e, plus th1 * 2^15
     - a11 compared with ``EST_P_CEIL``
   * - 48
     - k2 * e, plus th2 * 2^15
     - a22 compared, step 11 decided, p11' and p22'
   * - 49
     - p11' * p22'
     - sat(b12, 24)
   * - 50
     -
     - th1'
   * - 51
     - sat(b12, 24) squared, less the step 13 threshold
     - th2'
   * - 52
     -
     - threshold p11' p22' - ((p11' p22') >> 4)
   * - 54
     -
     - p12'
   * - 56
     -
     - write requests for the parameter and covariance words, unless skipped

The terms with 2^16 carry 2^16 - 1 in their low bits, so that the negated
product gives exactly p - ((k*g) >>> 16). Step 13 squares sat(b12, 24) rather
than b12: a b12 outside the 24-bit range fails the bound, and so does its
saturated value, so the outcome is the same.

One multiplier and one divider form a lane. With two multipliers there are
two identical lanes and coils alternate between them, lane 1 dispatching 12
cycles after lane 0. A skipped coil keeps its slot, so ``EST_COIL_CYCLES``
reads the dispatch interval in normal operation.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``ESTIMATOR_MULTIPLIERS`` = 1
     - ``ESTIMATOR_MULTIPLIERS`` = 2
   * - Dispatch interval (cycles)
     - 24
     - 12
   * - Dispatch cycles, modulo 24
     - 0
     - 0 and 12
   * - Write cycles, modulo 24
     - 8
     - 8 and 20
   * - Coils in flight
     - 3
     - 5
   * - Multiplier cycles used per 24 cycles
     - 20
     - 20 in each lane
   * - First dispatch to last write of a pass (cycles)
     - 1,568
     - 812

PWM
---

Carrier
~~~~~~~

One carrier counter ``cnt`` counts 0, 1, ..., 2*PEAK-1 and wraps, where PEAK
is ``PWM_PEAK`` (at least 2). It is 0 in reset, and ``cnt`` in cycle t+1 is 0
when a sync restart is due or ``cnt >= 2*PEAK-1`` in cycle t, else
``cnt + 1``. Group g (bridges 8g to 8g+7, tile row g)
uses the phase ``ph_g = cnt + OFFSET_g`` if that is below 2*PEAK, else
``cnt + OFFSET_g - 2*PEAK`` (``OFFSET_g`` must be below 2*PEAK). Its
triangle is ``tri_g = ph_g`` if ``ph_g <= PEAK``, else ``2*PEAK - ph_g``.
The valley is ``ph_g = 0`` and the peak ``ph_g = PEAK``. With PEAK = 1666
a carrier period is 3,332 cycles (24.99 us, 40.02 kHz), and two sweeps fall
in each period.

A rising edge on ``carrier_sync`` restarts the counter: if ``carrier_sync``
is low at edge t-1 and high at edge t, ``cnt`` is 0 in cycle t+3. The input
is registered at the pin, carried to the PWM band in a second register,
compared there with its previous value, and the restart is registered once
more before it reaches the counter and the group pipelines, because the pin
and the PWM band are on opposite edges of the die.

The triangles, load events and gate thresholds come from a two-stage
pipeline that works ahead of the cycle that uses them, so a write to
``PWM_PEAK``, ``PWM_DEADTIME`` or ``GROUP_OFFSET`` reaches them three cycles
after it takes effect, while ``cnt`` follows ``PWM_PEAK`` at once. In those
three cycles, and in the first two cycles after reset, the gate thresholds
and load events may follow neither the old nor the new values. Change these
registers only with ``CTRL.PWM_EN`` low, and note that a load event in the
settling cycles can still move a row's load, and with it ``w_g``, by a few
cycles. The settings must satisfy PEAK >= 2 and ``OFFSET_g`` < 2*PEAK. Outside
that range the gate commands may differ from the formulas below, although a
leg never has both switches on.

Duties
~~~~~~

Each bridge has a shadow and an active duty word ``o`` (signed 13 bits, reset
value 0, which is zero volts). The loop collects a row's eight words in a
staging register and writes all eight shadows of the row in one cycle, when
the row's last coil is done, so a shadow row always holds a single sweep.
Group g copies its eight shadows to its active words in every cycle in which
``ph_g`` is 0 or PEAK (a load event). The active words take the shadows at
the clock edge that ends the load cycle, so ``gate_cmd`` shows a loaded duty
two cycles after the load event. A load in the cycle in which the row's
shadows are written takes the new values. That is the cycle in which the
sweep latency is measured, so a row 7 load event placed at cycle 145 takes
the duties of a sweep that meets the bound.

Gate commands
~~~~~~~~~~~~~

With ``h = PEAK >> 1``, ``DT = PWM_DEADTIME``, ``ta = tri_g - h`` and
``nb = PEAK - h - tri_g``, bridge b of group g wants each switch on as
follows:

.. list-table::
   :header-rows: 1

   * - Bit
     - Switch
     - Wanted when
   * - ``gate_cmd[4b+0]``
     - leg A high side
     - ``o > ta``
   * - ``gate_cmd[4b+1]``
     - leg A low side
     - ``o <= ta - DT`` and not ``o > ta``
   * - ``gate_cmd[4b+2]``
     - leg B high side
     - ``o < nb``
   * - ``gate_cmd[4b+3]``
     - leg B low side
     - ``o >= nb + DT`` and not ``o < nb``

A switch is on in cycle t+1 when ``pwm_on`` is high in cycle t, it is
wanted in cycle t, and it is either on in cycle t or allowed to turn on.
With DT = 0 every switch is allowed. Otherwise a switch is allowed to turn
on when its partner is off in cycle t and both of these hold:

* it was the last switch of its leg to be on, or no jump of group g falls in
  cycles t-DT+1 to t;
* no settings write is pending for group g, or every switch of the group
  has been off in cycles t-DT+1 to t.

A jump is a cycle in which the comparisons can move by more than one step
of the triangle: the cycle after each load event, and the cycle in which a
carrier restart makes ``cnt`` 0 (cycle t+3 under Carrier) when it gives
``ph_g`` another value than the cycle would have had without the restart. A
settings write is a write to ``PWM_PEAK``, ``PWM_DEADTIME`` or any
``GROUP_OFFSET``. It is pending for every group from the cycle after it
takes effect until the group's switches have all been off for DT cycles, so
it holds only a group that had a switch on in the last DT cycles. The cycle
after a ``PWM_DEADTIME`` write takes effect counts as one with a switch on
in every group. The last switch of a leg to be on is the one
that was on in the latest cycle in which either was, and the low side after
reset.

Leg A's high side is on while the triangle is below ``h + o`` and leg B's
while it is below ``PEAK - h - o``, so the bridge voltage averages
``vbus * d``. Each leg's two switches are never on together, and a switch
never turns on until its partner has been off for DT cycles. While the
carrier and the active word move smoothly, the thresholds alone give
exactly DT cycles, and the rules above delay no switch. A jump can make a
switch wanted sooner: if its partner turned off in the jump or in the DT
cycles before it, it waits until DT cycles after the jump. All
256 commands are low when ``pwm_on`` is low: in reset, during memory
initialization, while ``CTRL.PWM_EN`` is low, and while ``floor_hold``
holds. With beat 0 accepted in cycle a, ``floor_hold`` is decided from that
beat's bus voltage and holds from cycle a+2 until cycle a'+1 of the next
sweep. ``gate_cmd`` in cycle t+1 is computed from ``pwm_on``, the triangles,
the active words and ``gate_cmd`` of cycle t.

Interval measurement
~~~~~~~~~~~~~~~~~~~~

A prescaler counts 0 to ``W_TICK``-1 and wraps (0 in reset, and wrapping to
0 whenever it is at or above ``W_TICK``-1), and ticks in each cycle in which
it wraps. With the default of 26, 64 ticks are 1,664 cycles, one sample
interval. For each group the PWM keeps a fresh flag
(set by a shadow write of the row, cleared by the load that takes it), a
loaded flag and a tick counter ``c_g`` (0 to 64). A load that takes a fresh
row sets ``c_g`` to 0 and the loaded flag; otherwise each tick adds one to
``c_g``, up to 64. Let beat 0 of a sweep be accepted in cycle a. At edge
a+2 (the end of cycle a+1), ``w_g`` takes ``c_g`` if the loaded flag is set
and 0 otherwise, and the loaded flag clears; a load in cycle a+1 counts for
the next interval. At the same edge ``held`` takes the value of a flag that
is set by every cycle up to a+1 with ``pwm_on`` low, and the flag restarts.
Both values hold from cycle a+2 until the next sweep. Reset sets ``held``
and its flag to 1 and clears every ``w_g``, ``c_g``, fresh flag and loaded
flag.

Clocks, resets and initialization
---------------------------------

Clocks
~~~~~~

``clk_core`` (7.5 ns) clocks everything except the APB slave, which runs on
``clk_apb`` (20 ns). The clocks are asynchronous. The only crossings are the
APB request handshake, its held address and data, the core's response, the
core-alive level and the interrupt, all through synchronizer wrappers or
qualified holding registers. Clock gates (sg13g2_slgcp_1 behind the wrapper,
test enable from ``scan_en``) stop the PWM shadow and active registers, the
estimator lanes and the loop datapath while they are idle.

The loop datapath gate opens on ``sweep_busy``, from the cycle after beat 0
is accepted to row 7's shadow write, which is about 145 of every 1,667
cycles in continuous duty. Every loop register without a reset sits behind
it: the stage registers, the coupling window, the row staging and the
multipliers. The stage valid bits, ``row_write``, the operand and bank
selects and ``duty_shift`` stay on ``clk_core``, because they must follow
``phase`` and the per-sweep values while the datapath holds. A stage's valid
bit does not mark the stage idle, since both cycles of each coil share its
multipliers, so the gate follows the whole sweep rather than the valid bits.

Resets
~~~~~~

Each domain has its own active-low asynchronous reset (``rst_core_n``,
``rst_apb_n``) and its own reset synchronizer: assertion is asynchronous,
release passes two flops of the domain's clock, and ``test_mode`` bypasses
it. The minimum asserted length of each reset is 80 ns (four ``clk_apb``
periods, over ten ``clk_core`` periods), which covers both synchronizers and
the APB handshake.

A core reset alone clears the core domain: registers to their reset values,
both reference banks empty, the sweep and estimator idle, gates low. Both
stream ready signals stay low during the reset and the memory initialization
that follows. The APB side answers every access to core registers or
memories with PSLVERR and no effect from the time it sees the core-alive
level fall until it sees it rise again after initialization. An access in
flight when the core reset asserts ends with PSLVERR if it had not completed.

An APB reset alone clears only the APB slave. The core completes or drops
the access it holds: a write that the core had copied completes, and an
access that waits for an SRAM is dropped when the request falls. After the
reset the APB side sends no request until the synchronized core-idle level is
high, so an old access can never answer a new one.

Memory initialization
~~~~~~~~~~~~~~~~~~~~~

After a core reset, and whenever ``CTRL.INIT`` is written with 1, the block
writes all eight SRAMs at addresses 0 to 63. Loop state, regressor (so every
``valid`` is low), gains, coupling and both reference banks are cleared. The
parameter word takes ``R_NOM`` and ``L_NOM`` with p12 zero, and the
covariance word takes ``EST_P_INIT`` on both diagonals and zero p12. The 64
writes are consecutive, and the ready signals rise in the cycle after the
last one. APB memory accesses wait until then. No output or sweep ever
depends on power-up memory contents.

After a core reset, initialization starts as the reset synchronizer
releases. ``smp_ready`` and ``ref_ready`` rise after the 66th rising edge of
``clk_core`` that follows the release of ``rst_core_n``.

After a ``CTRL.INIT`` write, initialization starts in the latest of these
cycles: the second after the ``CTRL.INIT`` write takes effect, the second
after the row 7 shadow write of a sweep in progress, and the seventh after
the last reference beat accepted. A sweep whose beat 0 was accepted before
the write still takes its remaining sample beats, because it could not drain
otherwise. From the cycle after the write takes effect, beat 0 of a new
sweep and every reference beat are held off. ``CTRL.INIT`` leaves the PWM's
duty words and interval flags as they are. It ends an estimator pass in
progress, and drops the write-backs still in flight. It discards a reference
set in progress, so the next reference beat is coil 0 of a new set.

APB crossing
~~~~~~~~~~~~

The APB slave holds the address, write data, write flag and strobe check in
registers with no reset, loaded only while the handshake is idle. It then
raises a request level. The core copies the held word on the synchronized
rising edge of the request, performs the access, puts read data and error in
a response register and raises an acknowledge level. The APB side sees the
acknowledge through a synchronizer, completes the transfer with PREADY, and
drops the request. The core drops the acknowledge when it sees the request
fall. A reset that drops a request in flight therefore leaves no partial
write.

The core copies a request only while ``core_alive`` is high. If the request
falls before the registers unit has answered, the core pulses
``creq_cancel`` and the registers unit drops a window access that still
waits for its SRAM. The core also returns an idle level (no request seen and
no acknowledge), and the APB side starts a transfer only while it sees this
level high and the acknowledge low. After an APB reset the idle level reads
low until its synchronizer has filled, so the first request waits for the
core to finish or drop the old one. While the synchronized ``core_alive`` is
low, the APB side answers at once with PSLVERR and sends no request, and a
transfer in flight when it falls ends with PSLVERR.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``u_apb.request``
     - clk_apb
     - clk_core
     - synchronizer ``u_apb.u_sync_request``
   * - ``u_apb.hold_addr``, ``u_apb.hold_wdata``, ``u_apb.hold_write``,
       ``u_apb.hold_strobe_ok``
     - clk_apb
     - clk_core
     - qualified: copied into ``creq_*`` on the synchronized rising edge of
       the request
   * - ``u_apb.ack``
     - clk_core
     - clk_apb
     - synchronizer ``u_apb.u_sync_ack``
   * - ``u_apb.core_idle``
     - clk_core
     - clk_apb
     - synchronizer ``u_apb.u_sync_idle``
   * - ``u_apb.resp_rdata``, ``u_apb.resp_error``
     - clk_core
     - clk_apb
     - qualified: loaded into the ``prdata`` and ``pslverr`` registers while
       the synchronized acknowledge is high
   * - ``core_alive``
     - clk_core
     - clk_apb
     - synchronizer ``u_apb.u_sync_alive``
   * - ``irq_core``
     - clk_core
     - clk_apb
     - synchronizer ``u_apb.u_sync_irq``, which drives ``apb_irq``

Timing monitors
---------------

The registers unit measures every sweep: ``SWEEP_LAT_LAST`` is the number
of cycles from beat 0's acceptance to row 7's shadow write, and
``SWEEP_LAT_MAX`` the largest since the last clear. ``EST_COIL_CYCLES`` is
described under Estimator. The sustained workload reads these over APB and
prints them as ``FIGURE sweep_latency_cycles N`` and
``FIGURE estimator_cycles_per_coil N``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Domain
     - Job
   * - ``u_apb``
     - ``cca_apb``
     - clk_apb to clk_core
     - APB4 slave, holding registers, request and acknowledge crossing
   * - ``u_regs``
     - ``cca_regs``
     - core
     - register map, status, interrupt, timing monitors, memory window
       requests
   * - ``u_smp``
     - ``cca_sample_input``
     - core
     - sample stream, framing, 4-beat FIFO
   * - ``u_recip``
     - ``cca_reciprocal``
     - core
     - per-sweep reciprocal of the bus voltage
   * - ``u_ref``
     - ``cca_reference_input``
     - core
     - reference stream, change, bank states, standby window
   * - ``u_seq``
     - ``cca_sequencer``
     - core
     - sweep and slot control, SRAM ports and priorities, initialization
   * - ``u_loop``
     - ``cca_loop``
     - core
     - loop datapath, coupling window, staging register
   * - ``u_est``
     - ``cca_estimator``
     - core
     - RLS estimator
   * - ``u_pwm``
     - ``cca_pwm``
     - core
     - carrier, shadow and active duties, gate commands, interval measurement
   * - ``u_hall``
     - ``cca_hall_pass``
     - core
     - two register stages for the 129-bit Hall bus
   * - ``u_sram_*``
     - ``cca_sram``
     - core
     - SRAM wrapper with input and capture registers
   * - 
     - ``cca_clock_gate``, ``cca_sync``, ``cca_reset_sync``
     - 
     - clock gate, synchronizer and reset synchronizer wrappers

The types shared between units (configuration, status events, memory
requests) are in the package ``cca_pkg``.

Unit connections
~~~~~~~~~~~~~~~~

All core units use the synchronized core reset ``rst_n`` (active low,
asynchronous assertion) and ``clk_core``. ``cfg`` is the ``cca_config_t``
structure of register values from ``u_regs``. A pulse is high for exactly one
cycle. Units with clock gates take ``test_en`` (``scan_en`` at the top).

Sequencer and registers (memory windows). ``u_regs`` holds ``win_req``
high with ``win_write``, ``win_mem`` (the ``MEM_*`` code), ``win_addr`` (coil)
and ``win_wdata`` (64 bits) stable until ``u_seq`` pulses ``win_grant`` in the
cycle it dispatches the access, or drops ``win_req`` earlier to cancel it. For a
read, ``u_seq`` pulses ``win_rvalid`` three cycles after the grant with
``win_rdata``. ``u_seq`` also gives ``init_busy`` (level), ``sweep_busy``
(level), ``sweep_start`` (pulse in the cycle after beat 0 is accepted),
``sweep_done`` (pulse with ``sweep_latency``, 16 bits, in the cycle after row
7's shadow write), and takes ``init_request`` (pulse) from ``u_regs``.
``core_alive`` (from ``u_seq``) rises when the initialization after a core
reset ends.

Sequencer and estimator. ``u_seq`` gives ``phase`` (the slot phase bit, 1 in
phase-1 cycles), ``sweep_start``, and ``regr_written`` (pulse) with
``regr_coil`` (6 bits) in the cycle it dispatches the loop's regressor write of
that coil. The estimator drives three access ports, each used only in
phase-1 cycles and never refused: ``est_param_req``, ``est_param_write``,
``est_param_addr``, ``est_param_wdata``; the same for ``est_cov_*``; and
``est_regr_req`` with ``est_regr_addr`` (reads only). Read data for a request
in cycle t is on ``param_rdata``, ``cov_rdata`` or ``regr_rdata`` in cycle
t+3 (the wrappers' capture registers, shared with every user). The estimator
gives ``est_busy`` (level), ``est_overrun`` (pulse) and ``est_coil_cycles``
(16 bits) with ``est_pass_done`` (pulse) to ``u_regs``.

Loop and PWM. The loop takes ``sweep_busy`` from ``u_seq`` for its clock
gate and ``sweep_begin`` from ``u_smp``, and gives ``row_write`` (pulse), ``row_index`` (3 bits)
and ``row_duty`` (eight signed 13-bit words, ``logic signed [7:0][12:0]``,
bridge 8 ``row_index`` + i in element i). ``u_recip`` gives ``floor_hold``
(level, per sweep). The PWM takes ``sweep_start`` and ``init_busy``, and gives
``interval_weight`` (eight 7-bit values, ``logic [7:0][6:0]``) and
``interval_held``, both updated in the cycle after ``sweep_start`` and stable
until the next.

Registers status inputs. ``smp_frame_err`` (from ``u_smp``),
``ref_frame_err`` and ``ref_stale`` (from ``u_ref``) are pulses; ``floor_hold``
is a level; the estimator and sequencer signals are listed above.

Size
----

The plan estimated about 33,000 cells and 6,000 flops. The first full
synthesis (commit 0f76c6f, before the timing fixes) gave 61,444 cells
without the buffers that ABC inserts, and the synthesis of commit 156dac5
gives these counts:

.. list-table::
   :header-rows: 1

   * - ``ESTIMATOR_MULTIPLIERS``
     - Cells without ABC buffers
     - All cells
     - Flops
     - Area with the SRAMs (mm2)
   * - 1
     - 61,063
     - 130,333
     - 9,470
     - 1.33
   * - 2
     - 75,383
     - 163,138
     - 10,842
     - 1.52

``ESTIMATOR_MULTIPLIERS`` is 1, the setting nearest the plan. The planned size
is therefore about 61,000 cells and 9,500 flops. Most of the difference lies
in three units: the loop datapath (about 16,000 cells, of which 2,100 are
pipeline flops that carry each coil's operands through the 14-cycle budget),
the PWM (about 21,000 cells, with 2,600 flops of shadow and active duties
and 256 comparators of four thresholds each) and the estimator (about 11,500
cells, most of them in its 32 x 25 multiplier and divider). Nothing was
added to reach a size and no function was cut. The locked cell ceiling of
66,000 still holds. The outline follows from the synthesized netlist (see
the flow document).

