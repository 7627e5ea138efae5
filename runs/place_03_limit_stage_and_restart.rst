place-3: placement timing met
=============================

With the limit stage and the carrier restart restructured, worst setup slack
at placement is +0.031 ns and TNS is zero, against the target of -0.375 ns.
Flops rose from 9,174 to 9,470 and synthesized area by 1.3%. The sweep
latency did not change (row 7's shadow write at cycle 141, or 142 when beat
0 falls on phase 1).

::

    wns_ns           0.000
    worst_slack_ns   0.031
    tns_ns           0.000
    cells            78358
    utilization      0.5687

    Startpoint: u_est.slot_count[4]$_DFFE_PN1N_
    Endpoint: u_est.g_lane[0].u_lane.u_multiplier.product[53]$_DFF_P_
                                         0.031   slack (MET)

The margin is thin. A run of the same logic with two ``always`` blocks of the
loop in a different order placed differently and read -0.382 ns (TNS -5.367
ns), with the worst paths in the loop's fifth multiplier and in the PWM's
phase pipeline from ``PWM_PEAK``. Those stages are the next to harden.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - WNS (ns)
     - -0.630
     - +0.031
   * - TNS (ns)
     - -19.40
     - 0.000
   * - Flops
     - 9,174
     - 9,470
