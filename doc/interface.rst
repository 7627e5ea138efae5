Akita-CCA interface
===================

This document specifies what is seen at the ports and registers of
``akita_cca``, fully enough to verify the block from. The arithmetic, the
schedule and the memory word formats are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     - 
     - west
     - core clock, 133 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, at least 80 ns
   * - ``clk_apb``
     - in
     - 1
     - 
     - west
     - APB clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - west
     - APB reset, active low, at least 80 ns
   * - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - clk_core
     - west
     - sample stream (17 beats a sweep)
   * - ``ref_valid``, ``ref_ready``, ``ref_data``, ``ref_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - clk_core
     - west
     - reference stream (64 beats a set)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 1, 1, 1, 14, 32, 4, 3
     - clk_apb
     - west
     - APB4 requester signals
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - out
     - 1, 32, 1
     - clk_apb
     - west
     - APB4 completer signals
   * - ``apb_irq``
     - out
     - 1
     - clk_apb
     - west
     - interrupt, active high level
   * - ``carrier_sync``
     - in
     - 1
     - clk_core
     - west
     - carrier restart on a rising edge
   * - ``gate_cmd``
     - out
     - 256
     - clk_core
     - east
     - gate commands, registered; bits 4b to 4b+3 are bridge b's leg A high,
       leg A low, leg B high and leg B low side
   * - ``hall_in_valid``, ``hall_in_data``
     - in
     - 1, 128
     - clk_core
     - north
     - Hall bus into the pass-through
   * - ``hall_out_valid``, ``hall_out_data``
     - out
     - 1, 128
     - clk_core
     - south
     - Hall bus out, two ``clk_core`` cycles later
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 8
     - 
     - west
     - scan controls and chain inputs; tie ``scan_en`` and ``test_mode`` low
       in operation
   * - ``scan_out``
     - out
     - 8
     - 
     - west
     - chain outputs

Streams use valid/ready: a beat moves in a cycle in which both are high.
The source must hold a beat stable while valid is high and ready is low. The
ready signals are low while the core domain is in reset and during memory
initialization.

The Hall pass-through registers ``hall_in_valid`` and ``hall_in_data`` twice
on ``clk_core``: what is sampled at edge t appears on the outputs after edge
t+1. Both stages are reset to zero by the core reset.

``scan_en`` is also the test enable of every clock gate in the core: the PWM
groups' shadow and active banks, the estimator lanes and the loop
datapath. With ``scan_en`` high every gate passes the clock, so that each
scan chain shifts on every edge. In operation the gates open only
while their bank works, which no port shows. The loop datapath's gate is
open from the cycle after beat 0 of the sample stream is accepted until row
7's duties are written to the PWM shadows, and the registers behind it hold
their values between sweeps. Nothing that the ports, registers or memory
windows show depends on those held values.

APB
---

The APB slave is APB4 with a 14-bit byte address. Only aligned 32-bit
accesses exist: ``apb_paddr[1:0]`` must be 0. ``apb_pprot`` is ignored.
Every transfer that reaches the core has at least three wait states,
because it crosses to the core clock and back. While the core domain is in
reset or initializing, an access ends at once with PSLVERR. An access ends with ``apb_pslverr`` high and no effect
when:

* the address is not mapped, or ``apb_paddr[1:0]`` is not 0;
* it writes a read-only register or window;
* it writes with ``apb_pstrb`` other than 4'b1111;
* the core domain is in reset, or has not finished the initialization that
  follows its reset.

An access that ends with PSLVERR, and a write that completes without error,
return ``apb_prdata`` zero. Between transfers ``apb_prdata`` keeps the value
that the last completed access returned (zero after the APB reset), so the
read bus does not toggle while the bus is idle or an access waits.
``apb_pready`` is low while the APB reset is asserted.

Registers
---------

All registers are 32 bits wide; unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4343_0100
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``PWM_EN``, [1] ``EST_EN``, [2] ``INIT`` (write 1 to
       initialize all memories; reads 0)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - * [0] ``INIT_BUSY`` (RO), high while the memories are being written.
         A ``CTRL.INIT`` that waits for a sweep to drain does not set it yet.
       * [1] ``FRAME_ERR``
       * [2] ``REF_STALE``
       * [3] ``BUS_FLOOR`` (RO, current)
       * [4] ``BUS_FLOOR_SEEN``, set in every cycle in which ``BUS_FLOOR`` is
         high, so a clear while the floor holds does not last
       * [5] ``EST_OVERRUN``
       * [6] ``EST_BUSY`` (RO)
       * [7] ``SWEEP_BUSY`` (RO)
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - 0
     - [1], [2], [4], [5]: enables of the ``STATUS`` bits with the same
       numbers. Other bits read 0.
   * - 0x010
     - ``VLIMIT``
     - RW
     - 0x5000
     - [15:0] voltage limit, 2^-9 V (40 V)
   * - 0x014
     - ``DMAX``
     - RW
     - 0x7AE1
     - [14:0] largest duty magnitude, 2^-15 (0.96)
   * - 0x018
     - ``VDT``
     - RW
     - 0x0040
     - [15:0] deadtime compensation voltage, 2^-9 V (0.125 V)
   * - 0x01C
     - ``VBUS_FLOOR``
     - RW
     - 0x1000
     - [15:0] bus voltage floor, 2^-9 V (8 V)
   * - 0x020
     - ``PWM_PEAK``
     - RW
     - 1666
     - [11:0] carrier peak count, at least 2
   * - 0x024
     - ``PWM_DEADTIME``
     - RW
     - 40
     - [7:0] deadtime in ``clk_core`` cycles
   * - 0x028
     - ``W_TICK``
     - RW
     - 26
     - [7:0] cycles per 64th of the sample interval, at least 1
   * - 0x030 + 4g
     - ``GROUP_OFFSET[g]``
     - RW
     - 416 g
     - [12:0] carrier phase offset of group g, below 2 ``PWM_PEAK``
   * - 0x050
     - ``EST_LAMBDA``
     - RW
     - 65208
     - [23:0] forgetting factor, 2^-16 (0.995)
   * - 0x054
     - ``EST_INV_LAMBDA``
     - RW
     - 4215381
     - [23:0] 1/lambda, 2^-22
   * - 0x058
     - ``EST_EXC_TH``
     - RW
     - 256
     - [15:0] excitation threshold on ``phi1`` and ``phi2``
   * - 0x05C
     - ``EST_P_CEIL``
     - RW
     - 0x40_0000
     - [22:0] covariance diagonal ceiling, 2^-16
   * - 0x060
     - ``EST_P_INIT``
     - RW
     - 0x10_0000
     - [22:0] initial covariance diagonal, 2^-16
   * - 0x064
     - ``R_NOM``
     - RW
     - 16384
     - [23:0] nominal resistance, 2^-15 ohm (0.5 ohm)
   * - 0x068
     - ``L_NOM``
     - RW
     - 327680
     - [23:0] nominal L/T, 2^-12 ohm (80 ohm, 1 mH)
   * - 0x070
     - ``SWEEP_LAT_LAST``
     - RO
     - 0
     - [15:0] latency of the last sweep in cycles, saturates at 65,535
   * - 0x074
     - ``SWEEP_LAT_MAX``
     - RO, write clears
     - 0
     - [15:0] largest sweep latency since the last clear
   * - 0x078
     - ``EST_COIL_CYCLES``
     - RO
     - 0
     - [15:0] largest dispatch interval of the last complete estimator pass
   * - 0x07C
     - ``SWEEP_COUNT``
     - RO
     - 0
     - [31:0] sweeps started since reset, wrapping

Registers with a field narrower than 32 bits store only that field. Writes to
``SWEEP_LAT_MAX`` clear it whatever the data. ``apb_irq`` is high while any
``STATUS`` bit among 1, 2, 4 and 5 is set together with its ``IRQ_EN`` bit,
seen through a synchronizer (one ``clk_core`` cycle and two ``clk_apb``
edges later). An event in the same cycle as a write-one-to-clear of its bit
sets the bit.

Memory windows
--------------

Each SRAM appears as 64 words of 64 bits at 8 bytes a coil: the low half at
base + 8k, the high half at base + 8k + 4. The word formats are in the
specification.

.. list-table::
   :header-rows: 1

   * - Base
     - Memory
     - Access
   * - 0x1000
     - gains
     - RW
   * - 0x1200
     - coupling coefficients
     - RW
   * - 0x1400
     - estimator parameters
     - RW
   * - 0x1600
     - estimator covariance
     - RW
   * - 0x1800
     - loop state
     - RO
   * - 0x1A00
     - regressor
     - RO
   * - 0x1C00
     - reference bank 0
     - RO
   * - 0x1E00
     - reference bank 1
     - RO

A write to a low half stores the data in a write-holding register and
returns at once. One write-holding register serves all eight windows, and a
high-half write leaves it unchanged. A write to a high half writes the whole
word (the data as bits 63:32 and the holding register as bits 31:0) in one
SRAM access, so a word always changes whole. Software writes the low half first. Each read is
one SRAM access that returns the addressed half. Reading a word's two halves
is two accesses, so a word that another user rewrites between them can be
read half old and half new.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB against a sweep on gains or coupling
     - The APB access takes a free phase-1 cycle. A sweep's read of coil k
       sees either the old or the new word whole; which one depends on the
       cycle and is free.
   * - APB against the estimator on parameters or covariance
     - The estimator has priority and APB takes a free cycle. An APB write to
       a coil that the estimator is updating can be overwritten by the
       estimator's write-back; the order is free. Clear ``CTRL.EST_EN`` and
       wait for ``STATUS.EST_BUSY`` low before writing these windows.
   * - Estimator write-back against the next sweep after an overrun
     - Coils already dispatched when the next beat 0 arrives still write back
       while that sweep reads R and L, so the sweep may use the old or the
       new estimate of such a coil, whole; the order is free.
   * - APB against a sweep on loop state, regressor or reference banks
     - The APB access waits until the SRAM has a free cycle, at the latest
       until the sweep ends.
   * - Reference fill against the swap
     - A set whose ``ref_last`` is accepted in cycle t becomes active for a
       beat 0 accepted in cycle t+5 or later. ``ref_ready`` is low from the
       cycle after the set completes until the swap, and during every sweep.
       A set still filling at beat 0 keeps filling the same bank afterwards,
       and that sweep reuses the active bank with all changes zero and sets
       ``REF_STALE``.
   * - A sample sweep arriving while one drains
     - Beat 0 waits (``smp_ready`` low) up to and including the cycle of the
       previous sweep's row 7 shadow write.
   * - Row shadow write against a load event
     - A load in the cycle of the row's shadow write takes the new duties.
   * - Carrier sync against a load
     - A rising edge of ``carrier_sync`` at edge t makes ``cnt`` 0 in cycle
       t+3, which is a load event for every group whose offset is 0. The
       old count runs on until cycle t+2, so its load events up to that
       cycle still happen, and those it would have made later do not. A
       switch whose partner turned off in the ``PWM_DEADTIME`` cycles before
       a restart that moves the carrier, or before the cycle after a load
       event, waits until ``PWM_DEADTIME`` cycles after it.
   * - Configuration written mid-operation
     - A register write takes effect in the cycle after the core performs it.
       The per-sweep values (``VLIMIT``, ``DMAX``, ``VDT``, ``VBUS_FLOOR``,
       ``PWM_PEAK`` for the duty word) are sampled when beat 0 is accepted
       and hold for that sweep. ``PWM_PEAK``, ``PWM_DEADTIME``,
       ``GROUP_OFFSET`` and ``W_TICK`` act on the carrier and gates within
       three cycles of the write, and a load event in those cycles can move;
       change them with ``PWM_EN`` low. A group that had a switch on in the
       last ``PWM_DEADTIME`` cycles turns nothing on after such a write until
       all its switches have been off that long. After a ``PWM_DEADTIME``
       write every group counts as one with a switch on, so it waits the new
       deadtime, and a load event or restart before the write holds no
       switch after it. Estimator registers act on the next coil
       dispatched.
   * - ``CTRL.INIT`` during a sweep
     - Initialization waits until the sweep has drained and the last
       reference beat accepted has been written, in the cycles that the
       specification gives under Memory initialization. The sweep in
       progress keeps taking its sample beats. Beat 0 of the next sweep and
       every reference beat are held off until initialization ends, and a
       reference set in progress is discarded.
   * - Access during a core reset or initialization
     - Registers and memories answer PSLVERR with no effect while the core
       is in reset or initializing after reset. After ``CTRL.INIT``,
       register accesses proceed and memory accesses wait until it ends.
   * - Access in flight at a reset
     - A write lands whole or not at all; a read returns whole data or
       PSLVERR. After an APB reset the first access is answered by its own
       data, never by an older access's.
