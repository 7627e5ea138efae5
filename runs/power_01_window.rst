power-1: release 1.1's power in a window of continuous duty
============================================================

The sign-off figure ``power_mw`` averages the whole workload run. Its APB
set-up, lead-in and the estimator's settling keep the loop and the estimator
idle for much of the run's 608 us, while the product runs in continuous duty.
The configuration now gives sign-off a power window of 16 update periods of
the workload's steady sweeps.

Window
------

The workload sends a sweep every 1,667 cycles (12.5 us) from 68.5 us on, 24
in all. A probe on the RTL bench (the sweep counter of the locked testbench
and the estimator's busy flag, printed with the simulation time) gave these
times at the 7.5 ns period:

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ns)
   * - Estimator busy for the first time
     - 80,351.25
   * - Sweep 1 done
     - 81,018.75
   * - Sweep 4 done, window start (three estimator passes done)
     - 118,518.75
   * - Sweep 20 done, window end
     - 318,558.75
   * - Sweep 24 done
     - 368,568.75

From the window's start every period holds one sweep and one estimator pass
(busy for about 11.9 of the 12.5 us), and the midway read of the parameter
and covariance windows falls inside it. The window is 200,040 ns, exactly
16 periods of 1,667 cycles. The bench is locked, so the times hold for every
release.

Figures
-------

Both runs are ``signoff run --only power`` with an output folder of their
own on rebuild-9's final layout (commit dffdf34), the whole run with the
configuration of release 1.1 and the windowed one with the window added.
The whole-run figure equals rebuild-9's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Window
   * - ``workload_ns``
     - 608,431
     - 200,040
   * - ``power_mw``
     - 92.80
     - 104.97
   * - ``clock_power_mw``
     - 34.60
     - 37.85
   * - ``sequential_power_mw``
     - 42.53
     - 47.05
   * - ``combinational_power_mw``
     - 15.38
     - 19.37
   * - ``macro_power_mw``
     - 0.29
     - 0.70
   * - ``internal_power_mw``
     - 67.69
     - 75.67
   * - ``switching_power_mw``
     - 25.09
     - 29.28
   * - ``leakage_power_mw``
     - 0.019
     - 0.019

The release 1.2 goal is 90% of the windowed figure, at most 94.47 mW, in
``signoff/akita_cca.toml`` beside the setup and hold margins.

Sign-off notes of the windowed run: the activity comes from a run without
cell delays, so glitch power is left out; the activity is counted from
118,519 to 318,559 ns of the run's 608,431.
