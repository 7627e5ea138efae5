Akita-CCA verification
======================

The block is verified at its ports by one self-checking testbench,
``akita_cca_tb`` in ``tb/akita_cca_tb.sv``, against a bit-exact reference
model, the package ``cca_model_pkg`` in ``model/cca_model_pkg.sv``. Both were
written from the specification and the interface specification alone. The
testbench drives the streams, the APB port and ``carrier_sync`` as the
interface specification describes them, predicts every port that the
documents define to the cycle, and compares the memories and registers that
software reads back. It never looks inside the design.

Reference model
---------------

The package holds the arithmetic of the specification as pure functions
(``sweep_values``, ``loop_coil``, ``est_coil``, ``gate_bits``, ``triangle``,
``load_event``), the deadtime hold of the gate commands (``group_hold_step``
for the jump, idle and pending state of a group, ``leg_gates`` for the
switches that a leg turns on) and the class ``cca_model``, which keeps the
state that reaches a port:

* the register file, with the reset values, field widths and error rules of
  the interface specification, the write-holding register of the memory
  windows and the sticky status bits with their interrupt;
* the eight memories of 64 words of 64 bits, with the initialization after
  a core reset or ``CTRL.INIT``;
* the two reference banks with their states (empty, filling, complete), the
  active bank, the fresh flag, the number of coils that each set delivered,
  and the framing of the reference stream;
* the previous-sweep flags that decide regressor validity (first sweep after
  initialization, truncated sweep).

The model is untimed. The testbench calls it at the events that it sees at
the ports:

.. list-table::
   :header-rows: 1

   * - Call
     - When
     - Effect
   * - ``reset``, ``initialize``
     - core reset, ``CTRL.INIT``
     - registers and memories to their initial values, banks empty
   * - ``read``, ``write``
     - an APB transfer ends
     - data, error response and a mask of the bits that the model predicts
   * - ``reference_beat``
     - a reference beat is accepted
     - change against the active bank, fill bank, framing
   * - ``sweep_start``
     - beat 0 is accepted
     - bank swap or ``REF_STALE``, per-sweep values, floor hold
   * - ``sweep_row``
     - the currents of a row are in, or the sweep is truncated
     - eight PWM words, loop state
   * - ``sweep_end``
     - the interval weights and held flag are known
     - regressors and validity
   * - ``estimator_pass``
     - before the next sweep, or when the estimator is idle
     - parameter and covariance words of every coil that updates

Each memory word carries a flag that says whether the model knows it. A word
becomes unknown only where the documents leave the outcome free (see
Freedoms below), and an unknown word is not compared.

Testbench
---------

Sign-off builds and runs the testbench from ``design.json``. To build it by
hand, give Verilator the model, the RTL files in the order that
``design.json`` lists them, the SRAM model and the testbench, then run the
binary once for each run name:

.. code-block:: sh

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
   verilator --binary --timing --top-module akita_cca_tb -Mdir build/verif/obj \
     +define+FUNCTIONAL model/cca_model_pkg.sv $RTL \
     $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     tb/sg13g2_slgcp_1_model.sv tb/akita_cca_tb.sv
   build/verif/obj/Vakita_cca_tb +test=workload +period_ns=7.5

The plusarg ``+period_ns`` sets the ``clk_core`` period (7.5 ns by default);
``clk_apb`` runs at 20 ns. ``+seed=N`` changes the random stimulus and
``+verbose`` prints the interval weights of every sweep. Each run prints its
progress, ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and is
ended by a watchdog after 20 ms of simulated time. The RTL clock gate
instantiates ``sg13g2_slgcp_1``, whose kit model uses primitives that
Verilator does not read, so a hand build takes the functional model in
``tb/sg13g2_slgcp_1_model.sv`` instead. Sign-off brings its own cell models
and does not use that file. The testbench uses no DPI, writes no file and
overrides no parameter.

Both resets are asserted at time zero, so every output is judged only after
reset has acted. Every bench variable is set before use, and the stimulus
comes from the testbench's own generator, so gate-level runs from random or
all-ones states see the same sequence.

Stimulus
~~~~~~~~

Sample and reference sweeps are queued as jobs, each with a start cycle,
data, gaps before each beat and its framing (early ``last``, missing
``last`` with extra beats). Inputs change on the falling edge of
``clk_core`` and are sampled on the rising edge. The APB requester serves
one queue of transfers on ``clk_apb`` with random ``apb_pprot``, drops
``apb_psel`` at once when ``rst_apb_n`` falls, and fails a transfer that
waits more than 3,000 cycles. ``hall_in`` carries random data in every cycle.

The workload, estimator and regressor runs close the loop through a coil
plant with real arithmetic: per coil R and L, mutual inductance to the four
neighbours, and a trapezoidal step over each 12.5 us interval. Each coil
sees the previous sweep's applied voltage until its row loads and the last
sweep's after, so the plant and the regressor describe the same interval.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

The testbench tracks the carrier counter itself and aligns it with a
``carrier_sync`` pulse after reset and after every carrier change. For every
group it keeps the shadow row that has certainly been written, the row that
the current sweep will write, and the active row (or the two candidates, see
below). In every cycle it compares the 32 gate commands of each group with
the gate rule of the specification, all low while ``pwm_on`` is low
(reset, initialization, ``CTRL.PWM_EN`` low, floor hold from cycle a+2 to
a'+1). A wrong PWM word changes the gates within the half-period in which
it is active.

The wanted bits come from ``gate_bits``, and ``leg_gates`` then applies the
deadtime hold. The hold reads the gate commands that were seen in the
previous cycle, the switch of each leg that was on last, and a group hold
that the testbench steps with ``group_hold_step`` from the jumps (the cycle
after each load event, and a restart that moves the count), the settings
writes it issues and the observed gates. A wrong turn-on therefore fails in
the cycle in which it appears, and the tracking then follows the gates that
the design drives.

Independently of the rule, an end-to-end check runs in every cycle of every
run on all 256 commands. A switch that turns on in cycle t must have had its
partner off in the ``PWM_DEADTIME`` cycles before t, and the two switches of
a leg are never on together. The failure names the bit, the switch, the cycle
and the gap. Every run prints the number of turn-ons, the shortest gap and
the switch-cycles that the hold delayed.

It also checks in every cycle: the Hall outputs against the inputs two
cycles earlier (zero in reset), both ready signals low in reset and during
the initialization, ``ref_ready`` low from the cycle after a set completes
until the swap and during every sweep, ``apb_pready`` low in APB reset, and
``apb_prdata`` unchanged between transfers. Every APB transfer answered OKAY
must have at least three wait states.

``apb_irq`` is checked at every falling edge of ``clk_apb``. It must be low
during an APB reset and until the fourth rising edge of ``clk_apb`` that
samples ``rst_apb_n`` high, because the reset synchronizer and the interrupt
synchronizer take two edges each. If an interrupt was pending when the reset
asserted and still is, with no core reset in between, ``apb_irq`` must be
high after that fourth edge. A release in the same instant as a rising edge
of ``clk_apb`` leaves the count open, and that release is not judged.

Interval weights and held flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench rebuilds the PWM's interval measurement: the ``W_TICK``
prescaler from the core reset release, a fresh flag, a loaded flag and a
tick counter per group, and the held flag, all by the cycle rules of the
specification (capture at edge a+2 from cycle a+1 values, a load in cycle
a+1 counts for the next interval). The prescaler is taken to be 0 after the
second rising edge of ``clk_core`` that samples ``rst_core_n`` high, and to
count at every edge after that. The weights and the held flag feed the
model's regressors, so every regressor word and every estimate checks them.

Freedoms
~~~~~~~~

Where the documents allow more than one outcome, the testbench accepts each
allowed one and nothing else:

.. list-table::
   :header-rows: 1

   * - Case
     - What the testbench accepts
   * - Load event while the row may or may not be written (from the cycle
       after the row's last current is accepted to cycle 145, or to the next
       beat 0 when the source paused)
     - the old or the new row, whole; the gates decide which, and the
       decision narrows the write window. From cycle 145 after beat 0 the
       new row only
   * - Weight of a group whose load could not be resolved, or after a
       carrier change
     - any; that group's regressor words become unknown
   * - ``CTRL.PWM_EN`` written while gates are running
     - gates either all low or as predicted, per cycle, until the write
       completes; ``pwm_on`` for the held flag is taken from the gates. All
       low is accepted only for every group at once
   * - A write of ``PWM_PEAK``, ``PWM_DEADTIME`` or ``GROUP_OFFSET``, which
       takes effect in an unknown cycle of its transfer
     - each cycle of the transfer as the cycle in which the write takes
       effect, each with its own group holds, until the gates contradict it
   * - Carrier restart from a count that the testbench does not know (the
       first ``carrier_sync`` after reset or a carrier change)
     - the restart as a jump of every group, or as no jump
   * - Parameter and covariance words read while the estimator runs
     - each half equal to the same half of the model's word within three
       passes of the read
   * - Estimator pass cut by an overrun
     - the coils that would update become unknown; the run that makes an
       overrun keeps the PWM off, because the next sweep may read the old or
       the new estimate of every coil dispatched before beat 0
   * - An APB write in flight when ``rst_apb_n`` asserts
     - the old word or the new word, whole
   * - An access in flight when ``rst_core_n`` asserts
     - PSLVERR, or OKAY with whole data; afterwards the reset state

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - ``+test=workload``
     - Sustained workload: 24 sweeps of 17 beats offered back to back every
       1,667 cycles, a reference set each sweep, PWM and estimator on,
       plant with coupling, ``PWM_PEAK`` 1667 locked to the sweeps, row 7's
       load event placed at cycle 145 after beat 0 (the other rows after
       their writes), a midway read of all parameters and covariances while
       the estimator runs, random Hall traffic
     - gates in every cycle, all memories at the end, the midway reads,
       ``SWEEP_COUNT`` and status; prints ``FIGURE sweep_latency_cycles``
       (``SWEEP_LAT_MAX``, at most 145) and
       ``FIGURE estimator_cycles_per_coil`` (``EST_COIL_CYCLES``, at most
       24)
     - R2 (row 7 at 145), R3
   * - ``+test=resets``
     - Core reset alone in mid-traffic at 80 ns with a sample beat offered
       in the first cycle after it; APB reset alone in mid-traffic during
       writes and reads with an access in the first cycle after it; both
       together at 80 ns; each reset asserted every 2.5 ns across a whole
       APB write and read; an APB reset while a loop-state read waits for a
       paused sweep; every interrupt enabled, so that the stale sweeps leave
       one pending across the APB resets
     - PSLVERR while the core is down and no OKAY before initialization can
       have ended, whole-or-nothing writes, the first access after an APB
       reset answered with its own data, recovery sweeps against the model,
       ``apb_irq`` after every APB reset with an interrupt pending
     - R5, C4
   * - ``+test=streams``
     - Random gaps on both streams, the sample input's backpressure, sweeps
       offered back to back while the previous one drains, early and missing
       ``smp_last``, early and missing ``ref_last``
     - gates, ready rules, ``FRAME_ERR`` and its interrupt, regressors of a
       truncated sweep and of the sweep after it, loop state, reference
       banks
     -
   * - ``+test=apb``
     - Every register: reset value, widths, read-only and write-clear
       behaviour; unmapped and misaligned addresses; partial strobes;
       read-only windows; the write-holding register; ``CTRL.INIT`` with new
       nominal values; each interrupt source; a paused sweep and an
       estimator pass; accesses while the core is in reset
     - data and error response of every transfer, all eight windows after
       ``CTRL.INIT``, ``apb_irq``, ``SWEEP_BUSY`` and ``EST_BUSY``
     -
   * - ``+test=pwm``
     - ``PWM_PEAK`` 200, 204, 201, 97 and 1666, deadtime 5, 5, 0, 30 and
       40, random offsets, ``carrier_sync`` at load events and at random
       cycles, ``PWM_EN`` toggled between sweeps, ``PWM_PEAK`` written during
       a sweep. With ``PWM_PEAK`` 204, ``VLIMIT`` is 900, so a coil held at
       the limit with a positive reference gets duty 1285, and 204 x 1285 =
       262,140 lies four below a multiple of 2^16
     - gates in every cycle (the duty word keeps beat 0's ``PWM_PEAK``),
       loop state, some coil at duty 1285 in the last sweep at
       ``PWM_PEAK`` 204
     -
   * - ``+test=extremes``
     - First sweep after reset; eight sweeps with the PWM off and then
       enabled; bus at the floor, below it, at zero and at 80%; bus below
       the floor with the estimator on; a 48 V bus with a 20 V limit and a
       40 V demand, then the reference reversed; every stage driven into
       saturation
     - loop state (integrator held at zero), regressors invalid and
       estimates unchanged during floor hold, ``BUS_FLOOR`` status, no
       growth of the integrator under the limit and no positive duty after
       the reversal
     - R6, C1, C3
   * - ``+test=references``
     - A sweep before any set, a second set offered early, a partial set at
       beat 0, and ``ref_last`` at every offset from 20 cycles before to 5
       cycles after beat 0; then ``CTRL.INIT`` written while a set is
       filling with a beat in every fifth cycle, repeated with the write
       moved against the beats until three writes have taken effect in the
       cycle of a beat
     - duties, ``REF_STALE`` for every offset (swap from t+5), acceptance
       cycle of ``ref_last``, reference banks; after each ``CTRL.INIT``,
       both ready signals low from the cycle after the write takes effect
       and high again exactly 64 cycles after the initialization starts,
       which is the later of two cycles after the write and seven after
       the last beat accepted
     - R1, R8
   * - ``+test=rowload``
     - 96 sweeps with row g's load 16g cycles after row 0's, moved one
       cycle per pair of sweeps across each row's write window, for both
       beat 0 parities
     - old or new row whole at each load, the first load that takes the new
       row per row and parity, row 7 at or before 145, ``SWEEP_LAT_MAX``
       equal to the row 7 write cycle seen at the ports
     - R2
   * - ``+test=estimator``
     - Parameter and covariance words with low bits set, near-singular
       covariance on a row of coils, one column of coils idle for ten
       sweeps and then excited, a diagonal ceiling below the covariance,
       an estimator overrun, then ten passes that place the step 11
       comparison within a bit of ``EST_P_CEIL`` and the step 6 sum across
       long carry and borrow runs of ``EST_LAMBDA``
     - idle coils' words exactly unchanged after every sweep, all estimates
       equal to the model's, that the low bits change the update, the p12
       bound on every updated coil, ``EST_OVERRUN``
     - R4, R7, C5
   * - ``+test=regressor``
     - Group load instants at 0, 1, 2, 145, 146, 400, 900 and 1500 cycles
       after beat 0 with ``W_TICK`` 26
     - the y field of one coil per group after every sweep, all regressors
       and loop state at the end
     - C2
   * - ``+test=deadtime``
     - Reset values with ``CTRL`` 1 and every duty zero, carrier restart
       while group 3's high sides are on (its triangle jumps to 1248), and a
       restart in the cycle in which the count wraps (every offset 843); duty
       words swinging between +797 and -798 (``VLIMIT`` 0x7FFF, Kp 20000,
       Ki 0, bus 0x6000, currents of about -8000 and +8000 in turn, a sweep
       every 1,667 cycles), then with ``DMAX`` 0x7FFF and ``VDT`` 0;
       ``PWM_EN`` low for about one APB transfer; ``PWM_DEADTIME`` 120, 0,
       40 and 40 again written with the PWM off and the PWM enabled at once;
       ``GROUP_OFFSET[3]`` written again with the gates off for less and for
       more than the deadtime
     - gates in every cycle and the end-to-end check; the low sides of
       bridges 24 to 31 on exactly 40 cycles after their high sides; no gap
       below the deadtime and some switch held in each case; a switch that
       was on last back at once after ``PWM_EN``; no turn-on before the
       deadtime after a ``PWM_DEADTIME`` write or a settings write that
       holds; every group back at once after a settings write on idle gates
     -
   * - ``+test=deadtime_write``
     - Reset values with every duty zero and ``PWM_DEADTIME`` 255, then the
       same with 0: ``CTRL`` 1, a carrier restart, ``CTRL`` 0 at count 400
       while group 0's high sides are on, group 0's peak load with the gates
       off, then ``PWM_DEADTIME`` 40 and ``CTRL`` 1 written from the cycle
       after that jump
     - gates in every cycle and the end-to-end check; the low sides of
       bridges 0 to 7 on more than 40 cycles after the write began and no
       later than 41 cycles after it ended (the jump holds nothing once the
       write has taken effect)
     -

Results
-------

The table gives the last run of every run with the default seed, from
sign-off's bench check on commit 9477e6f with four jobs on a shared machine
(Verilator 5.046). Seeds 2 and 3 and a ``clk_core`` period of 10 ns give the
same verdicts in a hand build of the same commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
     - Figures and notes
   * - ``+test=workload``
     - pass
     - 1.5 s
     - ``sweep_latency_cycles`` 142, ``estimator_cycles_per_coil`` 24; row 7
       loaded at cycle 145 in 24 of 24 sweeps; 128 midway reads and all
       windows equal to the model; the estimator moved all 64 coils
   * - ``+test=resets``
     - pass
     - 1.8 s
     - every reset across a transfer left whole words. An earlier version of
       the run planned a recovery sweep's beat 0 before the previous sweep
       had drained and failed on the wait; the run now allows beat 0 to wait
       for the drain, which ends by cycle 145 of the previous sweep, as the
       specification states. ``apb_irq`` rose at the fourth ``clk_apb``
       edge after 169 APB resets with an interrupt pending
   * - ``+test=streams``
     - pass
     - 0.6 s
     -
   * - ``+test=apb``
     - pass
     - 0.8 s
     -
   * - ``+test=pwm``
     - pass
     - 0.4 s
     - 21 coils at duty 1285 in the last sweep at ``PWM_PEAK`` 204
   * - ``+test=extremes``
     - pass
     - 1.0 s
     -
   * - ``+test=references``
     - pass
     - 1.1 s
     - a set whose ``ref_last`` came 5 or more cycles before beat 0 was
       used, 4 or fewer was not, as the model predicts. 3 of 4
       ``CTRL.INIT`` writes took effect in the cycle of a reference beat,
       and the ready signals rose 71 cycles after each of them
   * - ``+test=rowload``
     - pass
     - 1.2 s
     - row g written 29 + 16g or 30 + 16g cycles after beat 0, by the slot
       phase of beat 0; row 7 at 141 and 142, and ``SWEEP_LAT_MAX`` 142
   * - ``+test=estimator``
     - pass
     - 3.3 s
     - the low bits change the update of 7 of 8 coils; idle coils unchanged
       over ten sweeps; the step 11 and step 6 passes below reached every
       planned value but one, and every covariance and parameter word
       matched the model
   * - ``+test=regressor``
     - pass
     - 0.6 s
     - measured weights 64, 0, 64, 58 or 59, 58 or 59, 48 or 49, 29 or 30 and
       6 or 7 sixty-fourths
   * - ``+test=deadtime``
     - pass
     - 1.0 s
     - low sides on 40 cycles after their high sides at both restarts, which
       is 31 cycles after the restart where the count wraps; shortest gap 40
       cycles in both swings, with 12,960 and 24,320 switch-cycles held;
       first turn-on 129 cycles after a ``PWM_DEADTIME`` 120 write began
   * - ``+test=deadtime_write``
     - pass
     - 0.1 s
     - jumps in cycles 1849 and 4001; the ``PWM_DEADTIME`` 40 write ran
       from the next cycle to cycles 1865 and 4017, and the low side of
       bridge 0 came on in cycles 1898 and 4050, 49 cycles after each jump
       (sign-off's bench check in the CI run of 44eb712, and a hand build
       of the bench with seeds 2 and 3). On the gate stage of 8d863fa a
       hand build of the same run fails with 836 mismatches: the low sides
       came on in cycles 2105 and 4258, 256 and 257 cycles after the jumps

All twelve runs together took 13.3 s in that check, well inside the 40 s
that ``design.json`` allows. Before the checks for the mutant draws of seeds
2 and 3 were added they took 9.1 s with eight cores (rebuild-16's bench
check). The workload run, whose stimulus did not change, took 1.5 s against
0.7 s then, so most of the difference comes from the shared machine. The
workload run shows no switch held by the deadtime, as the specification
expects of smooth operation. Sign-off's coverage check measures 99.6% of the RTL's lines and
98.5% of its branches.

The estimator run ends with ten directed passes, added because three mutants
in the estimator's comparator and adders survived the other cases. In every
pass each coil gets the same current in two sweeps, so its regressor is
(phi1, 0), and g2, k2 and p12 stay zero. The covariance word then sets the
term under test, and the testbench finds each word by searching the model
for the value that gives the wanted term. After each pass both estimator
windows are compared with the model.

.. list-table::
   :header-rows: 1

   * - Passes
     - Settings
     - Values per pass
   * - Step 11, five passes
     - ``EST_P_CEIL`` 0x555555, 0x2AAAAA, 0x7FFFFF, 0x400000 and 0x0003F0,
       with ``EST_INV_LAMBDA`` 4215381 for the first and third and 0x3FFFFF
       for the others, so that every value of a11 can be reached
     - a11 equal to the ceiling with one bit inverted (23 coils), a11 with a
       borrow or carry run that ends at each bit (22), a11 and a22 within two
       of the ceiling (10), a22 with one of nine bits inverted (9). A value
       below 2 is replaced by the ceiling plus 3. All 320 values were reached
       exactly
   * - Step 6, five passes
     - ``EST_LAMBDA`` 0x00FFFF, 0x015555, 0x02AAAA, 0x03FFFF and 0xFFFFFF,
       ``EST_EXC_TH`` 1
     - s that carries into each zero bit of ``LAMBDA`` and stops there, s as
       one bit, as the complement of ``LAMBDA`` plus one bit (a carry into
       bit 23) and as minus one bit (a borrow to the top), random s in the
       coils that are left. Every value but one was reached (-2^23 needs a
       current of 32768)

Note that these settings of ``EST_LAMBDA`` and ``EST_INV_LAMBDA`` lie outside
their use as a forgetting factor. They are there to place the sums.

Sign-off's mutant check (default draw) catches 29 of the 30 drawn mutants
and 20 of the 20 in control logic on the RTL with the deadtime hold by
carrier jumps (eight cores, 219 s), and again on commit 9477e6f (four jobs,
502 s). The table lists the mutants that survived an earlier form of the
bench, with the draw where it is not the default:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Earlier bench
     - Now
   * - ``cca_est_adder`` line 39, group propagate bit 34 of the step 11
       comparator's subtractor stuck at 1
     - survived
     - caught by the estimator run, ceilings 0x2AAAAA and 0x0003F0
   * - ``cca_est_compare`` line 17, bit 4 of the compared value inverted
     - survived
     - caught by the estimator run, ceilings 0x2AAAAA and 0x0003F0
   * - ``cca_est_adder`` line 39, group propagate bit 125 of the step 6
       adder stuck at 1
     - survived
     - caught by the estimator run in each step 6 pass with ``LAMBDA``
       below 0xFFFFFF, one covariance word each
   * - ``cca_apb`` line 170, the read-data register loaded as for an error
       in every cycle
     - survived
     - caught by the read-data hold check in every run with a nonzero read
   * - ``cca_pwm_group`` line 238, bit 6 of the held ``idle_count`` of group 0
       stuck at 1, so the idle count restarts at 64 after it runs out
     - survived
     - caught by the deadtime run, settings write after the gates have been
       off for longer than the deadtime
   * - ``cca_pwm_group`` line 206, ``offset != phase_ahead`` stuck at 1, so
       every restart of group 2 is a jump (seed 2)
     - survived
     - caught by the deadtime run, restart where the count wraps
   * - ``cca_reset_sync`` line 14, ``u_rst_apb.sync_stage1`` without its
       reset (seed 2)
     - survived
     - caught by the resets run, ``apb_irq`` high after the third
       ``clk_apb`` edge of an APB reset's release
   * - ``cca_sync`` line 15, ``u_apb.u_sync_irq.sync_stage1`` without its
       reset (seed 3)
     - survived
     - caught by the resets run, as above
   * - ``cca_multiplier`` line 43, bit 2 of the row of radix-4 digit 0
       stuck at 1 where the digit is not negative, in ``u_loop.u_mul4``
       (seed 3)
     - survived
     - caught by the pwm run, ``PWM_PEAK`` 204 with duty 1285 (PWM word 4
       instead of 3)
   * - ``cca_reference_input`` line 196, ``stage_valid[1]`` left out of
       ``busy`` (seed 3)
     - survived
     - caught by the references run, ready signals five cycles early after
       a ``CTRL.INIT`` that took effect in the cycle of a reference beat

The survivor of the default draw, ``carrier_write`` in ``cca_regs`` without
its reset, cannot change an output. The flop takes ``register_write``, which
is low while the core is in reset, at every clock edge of the reset, and the
PWM holds ``settings_write`` in reset until then.

The step 6 mutant was first caught only by a random value of s with a carry
that stopped at bit 21. The family of carries that stop at each zero bit of
``LAMBDA`` was then added, and it catches the mutant without the random
values.

The APB mutant loads zero into the read-data register in every cycle in which
no response is loaded. Every read still returned the model's data in the
cycle in which ``apb_pready`` was high, and an error response returns zero
with or without the mutant, so the mutant only changed ``apb_prdata`` after a
transfer had completed. Between transfers ``apb_prdata`` keeps the value of
the last completed access, and the testbench checks it at every ``clk_apb``
edge without ``apb_pready``. That check catches the mutant after the first
nonzero read.

Mutant draws with seeds 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws with seeds 2 and 3 were run on the unchanged bench (commit
c080f09) and again on commit 9477e6f, which adds the checks in the last
four rows of the mutant table above (sign-off's mutant check with two jobs,
576 s for seed 2 and 593 s for seed 3 on 9477e6f). Each figure counts the
mutants that made a run fail or hang:

.. list-table::
   :header-rows: 1

   * - Draw
     - c080f09, all
     - c080f09, control
     - 9477e6f, all
     - 9477e6f, control
   * - seed 2
     - 28 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - seed 3
     - 27 of 30
     - 18 of 20
     - 30 of 30
     - 18 of 20

The multiplier mutant adds 4 to a product whose multiplier has its two low
bits at 00, or at 01 with bit 2 of the multiplicand low. In the PWM word
``o = (PWM_PEAK * d) >>> 16`` the multiplier is ``PWM_PEAK``, so the word
changes only where the product lies one to four below a multiple of 2^16.
For most ``PWM_PEAK`` values of the bench no duty can place it there, and
for 300 (streams run) only a few duties can, which its random duties did not
hit. In the other product of that multiplier, the demand times the
reciprocal, the added 4 is shifted away in nearly every case. The pwm run
therefore adds ``PWM_PEAK`` 204 and a voltage limit that gives a duty of
1285.

The reference-input mutant drops ``busy`` in the cycle after a beat that
follows four idle cycles, and it changes an output only when a
``CTRL.INIT`` write takes effect in the cycle of that beat. The
initialization then starts two cycles after the write instead of seven
after the beat, so the ready signals rise five cycles early.

Three survivors remain, and none of them can change an output:

* ``cca_sram`` line 20, ``u_sram_param.read_enable_q`` stuck at 1 (seed 2).
  The macro then writes through, so the wrapper's capture register shows
  the written word three cycles after a write request. Every user of the
  parameter SRAM takes the capture register exactly three cycles after its
  own read request (the loop in the phase-1 cycle after its phase-0 read,
  the estimator at step 3 of a coil, a window read with ``win_rvalid``), and
  the SRAM serves one request a cycle, so no user reads it three cycles
  after a write.
* ``cca_reciprocal`` line 164, ``beat0_accept`` stuck at 0 as the condition
  that keeps ``product_bit15`` (seed 3). It changes ``product_bit15`` only
  in a cycle in which beat 0 is accepted while the bus-voltage product is
  still being formed, which is two to five cycles after the previous beat
  0. ``smp_ready`` is low for beat 0 from the cycle after a beat 0 until the
  row 7 shadow write of that sweep, so such a cycle never occurs.
* ``cca_est_lane`` line 81, ``step == STEP_CAPTURE`` stuck at 1 as the
  condition that loads ``valid`` (seed 3). ``valid`` is then loaded from the
  regressor capture register in every cycle instead of at step 3 only. The
  skip decision samples ``update`` at step 4 alone, where both forms hold
  the word captured at step 3, and the lane clock always runs at step 3 of
  a dispatched coil, because the dispatch loads the 57-cycle flight count.
  A slot without a dispatch is never written back.

These three were argued from the RTL and are not proved.

Not covered
-----------

* The bench runs the design with its default ``ESTIMATOR_MULTIPLIERS`` of 1,
  since a bench may not override the design's parameters. The setting of 2
  was compared with ``est_coil`` in a unit bench of the estimator (2,977
  coils dispatched, every written word equal to the model's), which is not part
  of the repository.
* Scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) is held at
  zero and never checked.
* ``STATUS.INIT_BUSY`` is not compared, because the initialization ends
  within an APB transfer or two of the write that starts it.
* ``smp_last`` on beat 0 is not sent, although it truncates the sweep there.
* ``CTRL.INIT`` while a sweep is pending is not tested.
* Which coils an overrun pass had dispatched is not checked; only the flag is.
* ``PWM_PEAK``, ``GROUP_OFFSET`` and ``W_TICK`` are changed only with the PWM
  off, and the interval weights are not compared after a ``W_TICK`` change.
* The write-holding register is not tested across windows or across an APB
  reset.
* The per-cycle estimator schedule is internal. ``EST_COIL_CYCLES`` is
  checked against 24, the dispatch interval with one multiplier.
* The estimates are compared with the model, not judged against the plant:
  the runs print the rms error against the plant's R and L for information.
* Sign-off's mutant draws with seeds 2 and 3 on commit 9477e6f leave three
  survivors, in ``cca_sram``, ``cca_reciprocal`` and ``cca_est_lane``, which
  change no output (see Mutant draws with seeds 2 and 3). The reasons were worked out from the RTL
  and are not proved. Only the default draw is judged.
* A restart from an unknown count that is taken as no jump gets no jumps from
  the load events of the cycles before it, which the testbench cannot place.
  The count wraps to 0 in the restart cycle once in 2 PEAK restarts.
* A write of ``PWM_DEADTIME``, or one that leaves ``PWM_PEAK`` or a
  ``GROUP_OFFSET`` unchanged, is taken not to move a load event in its three
  settling cycles, since load events depend on neither. A write that changes
  the carrier is followed by a new alignment.
* The step 6 passes see ``den`` only through the words it changes. An error
  of a few units in a ``den`` near 2^23 can round away in ``rd``. Only the
  passes with ``LAMBDA`` 0x015555 and 0x02AAAA keep ``den`` near 2^17 for
  the carries that stop at the low bits.
