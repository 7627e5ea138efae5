route-2: routed, then broken by antenna repair
==============================================

Detailed routing of grt-7 (frozen netlist, commit 9d2ce60 scripts of
11107db) converged in seven iterations and 54 minutes, sharing the machine
with a second routing run:

::

    [INFO DRT-0199]   Number of violations = 41830.
    [INFO DRT-0199]   Number of violations = 18168.
    [INFO DRT-0199]   Number of violations = 17631.
    [INFO DRT-0199]   Number of violations = 668.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    flow:  3211.0 s  detailed route
    route: 61 nets break the antenna rule, repairing

With the fill taken out, antenna repair put in 93 diodes, and the router
routed the changed nets again to 0 violations in 518 s. The wire-length sum
that followed stopped the stage (``dbWire getLength`` returns a pointer in
this OpenROAD) after the database was written, and make deleted it, so the
repair was replayed from ``6_2_route_unrepaired.odb`` by a copy of the stage.

Sign-off's layout checks on that database (``--only
routing,antenna,placement,macros,grid``) passed placement, macros and grid,
and found:

::

    fail opens: 91 of 84868 signal nets open: clk_apb (clock_apb_root/A on Metal1 at 119.120 996.237 um does not reach port clk_apb), clock_spine_pwm (...), clock_spine_column (...) ...
    fail rules/Min_Area/Metal4: 86 ...
    fail rules/Min_Area/Metal5: 93 ...
    fail nets: 1 nets break an antenna rule: clock_spine_control1 on Metal4 ... (ratio 283.42, at most 200.00)

Every open net carries the double-width clock rule. The DEF of one of them,
``clknet_0_clock_tap_control0_2``, shows the cause: before antenna repair it
runs on Metal5 from x = 152.52 to 244.80 um, and after the repair the
router has rerouted part of it on Metal3 and left a Metal5 point of no
length at x = 193.44 um, where the run to 244.80 um used to start. A timing
ECO that routed hold buffers on this database then stopped the router with
``checkConnectivity break`` on 54 such nets and a crash.

Antenna repair has therefore left the route stage. The stage saves the
routed database as it comes from the router, and the new ECO stage repairs
hold and antennas together, takes every wire off each changed net and
routes it from scratch.

The same run showed that the flow's extraction with the kit's
``ihp-sg13g2.max.magic.rules`` gave 0.209 pF on a 140 um net (setup -9.37 ns),
while sign-off, which extracts with ``IHP_rcx_patterns.rules`` and scales
the capacitance by 1.12 and 0.88, read -0.252 ns setup and -0.047 ns hold
on the same layout. The flow now extracts the same way:

.. list-table::
   :header-rows: 1

   * - Figure on route-2
     - Flow, magic rules
     - Flow, pattern rules
     - Sign-off
   * - Setup, slow (ns)
     - -9.367
     - -0.385
     - -0.252
   * - Hold, fast (ns)
     - -0.146
     - -0.064
     - -0.047
