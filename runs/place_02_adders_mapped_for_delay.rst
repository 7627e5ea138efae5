place-2: adders mapped for delay
================================

With the adders kept for the delay-driven mapping, worst setup slack rose to
-0.806 ns. The report then still timed paths from ``test_mode`` and
``scan_en``, which the flow leaves free so that shift paths get hold repair.
Those paths do not exist in the functional mode, so the report now holds both
pins at 0 as sign-off's functional mode does, and the worst functional path
read -0.630 ns (TNS -19.40 ns).

::

    Startpoint: u_recip.vlim[1]$_DFFE_PP_
    Endpoint: u_loop.vo_c8[17]$_DFF_P_
                                        -0.630   slack (VIOLATED)
    Startpoint: u_pwm.sync_pin$_DFF_PN0_
    Endpoint: u_pwm.g_group[5].u_group.limit_code[23]$_DFF_P_
                                        -0.627   slack (VIOLATED)

Two causes. The loop compared the demand with the voltage limit, selected,
and then added the deadtime compensation in one stage. The carrier sync
input enters at the west edge, while the PWM band is at the east edge, and
its restart fanned out to 165 loads in the group pipelines within the same
cycle.

Fixes, in place-3: the limit stage now selects among candidates computed in
parallel (vd, vlim and -vlim, each with the deadtime compensation already
added), and ``carrier_sync`` crosses the die in a second register, with a
registered restart copy per group. The carrier restart latency became three
cycles, and the specification says so.
