grt-8: one row between SRAM pairs, and buffered ports
=====================================================

Two findings of full-1 change the placement. The kit's deck, as sign-off's
drc runs it, marks 3,864 M2.b and 774 NW.b1 places along the shared edges of
SRAMs whose backs abut. The check does not count them, because they lie
0.025 um inside the SRAM outlines, but the shapes that meet there belong to
two SRAM instances. The electrical check found 496 ports that meet logic
with no buffer between. The pairs now stand one row
(3.78 um) apart, and placement puts a ``sg13g2_buf_2`` on every port
(``buffer_ports``) before design repair.

The trial ran from synthesis to global routing (``make BUILD_DIR=build/gap
check-floorplan global-route``). The floorplan check holds the new gap and
reads utilization 0.542 with the port buffers (0.574 with the repair
buffers). Global routing has no overflow:

::

    global route: after global routing, slow setup -3.884 hold 0.034, fast setup 1.936 hold -0.039
    global route: after design repair, slow setup -0.974 hold -0.085, fast setup 2.402 hold -0.039
    global route: after timing repair, slow setup -0.021 hold 0.121, fast setup 2.402 hold 0.053
    global route: after antenna repair, slow setup -0.030 hold 0.113, fast setup 2.417 hold 0.033
    global_route: overflow_markers       0

Against grt-7 (-0.091 ns setup, +0.034 ns fast hold) the result is no
worse. Detailed routing of it has not been run.
