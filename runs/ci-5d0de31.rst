ci-5d0de31: the top from an empty build
=======================================

CI built both levels from an empty build folder at commit ``5d0de31``, which
adds ``u_group_rst_sync`` beside the always-on group's pins, and ran the
sign-off command's slack and routing checks on the routed layouts. The whole
flow took 319 s on 8 threads.

The group gave the same figures as group-04: setup +0.111 ns and hold
+0.028 ns at sign-off, no router violation.

At the top the correlator path of top-23 (-0.090 ns) is gone, and five
endpoints of the symbol write bus into the switched group miss instead::

   fail setup/func/slow_1p08V_125C: -0.26416 ns (at least 0),
   u_sym_router.sym_wr_data[11]$_DFF_PP0_/Q to u_lanes_sw/sym_wr_data[11];
   5 of 25485 endpoints miss, by 0.6332 ns in all

The router's output registers feed the group's pins directly, and the new
reset synchronizer moved the placement enough that this bus now spans the
die. The fix we plan is a channel register on the symbol write bus, like the
one on the save buses, with the load rule of the context manager checked
against the one cycle it adds. It was not made in this run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - top-23
     - ci-5d0de31
   * - Setup at sign-off, func slow
     - -0.090 ns, 1 endpoint
     - -0.264 ns, 5 endpoints
   * - Hold at sign-off
     - +0.044 ns
     - passes
   * - Router DRC
     - 0
     - 0

IR drop, power, DRC and LVS of the GDS, and the clock and corner checks were
not run.
