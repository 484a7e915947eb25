top-30: a grid for point feeds
==============================

In top-29 the static drop at the top read VSS 1.55%, VDD 1.05% and VDD_SW
0.90%, with the highest drop at the groups' supply pins. The budget of the
top is now 1.35% (doc/floorplan.rst, "Drop budget"), and VSS still missed
it. We binned the VSS voltages of top-29 in squares of 250 um. Over the top
logic they read 10.5 to 14 mV, even right beside a tap, and the worst point
was the centre of ``u_lanes_aon`` (18.6 mV), 357 um from the nearest VSS
tap. Each tap sat in the middle of one 5 um TopMetal1 strap, and all of its
current, about 30 mA, ran along that strap: at 0.021 ohm a square that is
about 9 mV over 300 um, the floor that every bin showed.

The sign-off command gives a hardened group its power at one node, the group
pin nearest its centre. The group draws its current over all of its Metal5
pins in silicon, so a tap at its centre is the right place for both.

Trials
------

Each trial was judged by the sign-off command's power and IR checks on a
copy of the layout. In the trials marked "groups not counted" the copy's
group GDS had been streamed again and no longer matched the group's own
sign-off run, so the groups' power was left out. Their figures only compare
with each other. The last two trials give the groups 41.8 mW each through
``power.macro_mw``, as the group's own run does.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid and taps
     - VDD
     - VSS
     - VDD_SW
   * - top-29 as built, groups not counted
     - 0.83%
     - 1.02%
     - 0
   * - taps at the load centres, no trunks, groups not counted
     - 0.82%
     - 0.77%
     - 0
   * - taps at the load centres on 16 um TopMetal1 trunks, groups not
       counted
     - 0.62%
     - 1.09%
     - 0
   * - as above, the band's VDD trunk shortened to one strap
     - error: the tap lay off its trunk
     - 0.53%
     - 0.47%
   * - top-30: the band's VSS tap in the middle of the band, its VDD tap
       near the top
     - 0.59%
     - 0.54%
     - 0.47%
   * - top-29 as signed off, groups at 41.8 mW
     - 1.05%
     - 1.55%
     - 0.90%

The load centres come from the placed cells of top-29 weighted by their
power from the sign-off run, grouped into four areas of equal load for VSS
and five for VDD. The trunks took every bin of the top logic from 8 to
9 mV down to 2 to 6 mV. They also showed the hazard of the design: a trunk
cuts the other net's straps, and the VDD trunk of the band between
``u_lanes_sw`` and the notch, at y = 1,316 um, cut every VSS strap of the
band from the VSS tap below it. The band's VSS bins rose to 13 mV. With the
VSS tap in the middle of the band and the VDD tap near its top, the VSS bins
of the band read 2 to 3 mV and the VDD bins under the VSS trunk 4 to 7 mV.
The grid stage now stops when a tap lies off its trunk; it was seen to stop
on the trial with the shortened trunk::

   Error: pdn.tcl, 255 pdn: the VDD tap at 1933.0 1316.0 lies off its trunk

Result
------

The layout of commit ``a410ef2`` (the grid above, TopMetal2 freed over the
notch, the scaled hand-off parasitics) was built from an empty build folder
and judged by the sign-off command's power, ir, slack, routing, grid, macros
and placement checks, all of which passed. The groups were given the
45.3 mW that the group's power check reads from its own bench's workload
(run with ``--only power`` on the same group layout), above the 41.8 mW of
the top's workload::

   PASS  grid         9 of 9 items passed, 232 s
   PASS  slack        66 of 66 items passed, 322 s
   PASS  ir           3 of 3 items passed, 499 s
   PASS  routing      6 of 6 items passed, 649 s
   drop/VDD    0.59375 % (at most 1.35), 7.13 mV at u_correlator.g_channel[1].u_channel.line_i[17][5]$_DFF_PP0_ (468.052, 747.948)
   drop/VDD_SW 0.51158 % (at most 1.35), 6.14 mV at u_lanes_sw (839.76, 1649.52)
   drop/VSS    0.53833 % (at most 1.35), 6.46 mV at _056632_ (335.52, 820.553)
   figures: power_mw=218.33 setup_slack_ns=0.15845 hold_slack_ns=0.015431

With the group's own drop of run group-06 added (VDD 0.084%, VSS 0.054%,
at 41.8 mW), the two levels drop 0.68% on VDD, 0.59% on VSS and 0.60% on the
switched rail (VDD_SW at the top plus VDD in ``u_lanes_sw``). At 1.25 times
the workload that is 0.85%, 0.74% and 0.75%, against 2% per rail.

The five worst setup paths of ``func`` at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack (ns)
     - Start
     - End
   * - +0.158
     - ``u_correlator.u_estimator.lane[0][0]``
     - ``u_correlator.u_estimator.metric1[1][13]``
   * - +0.179
     - ``u_ctx_mgr.read_rec[0]``
     - ``u_ctx_mgr.ctx_data[98]``
   * - +0.231
     - ``u_ctx_mgr.read_rec[0]``
     - ``u_ctx_mgr.ctx_data[92]``
   * - +0.233
     - ``u_ctx_mgr.read_rec[0]``
     - ``u_ctx_mgr.ctx_data[80]``
   * - +0.234
     - ``u_correlator.u_estimator.slot``
     - ``u_correlator.u_estimator.metric1[6][13]``

Hold is worst at the fast corner, +0.015 ns into the data pins of delay-line
bank 0. Flat timing with the scaled parasitics passes in every mode, worst
+0.099 ns setup (inside ``u_lanes_sw``'s BIST engine) and +0.025 ns hold.
The grid routed as before: one track of overflow at global route, none
after the router, no router violation. The 16 trunks cut 284 straps, and
every supply net stayed in one piece (check_power_grid).

The antenna and electrical checks pass on this layout too. LVS ran with
``--only lvs`` and passed 11 of its 12 items, the top's own comparison
included, but stopped on the group, which it takes as clean only from the
group's whole sign-off run on the same GDS::

   ERROR lvs          11 of 12 items passed, 1143 s
     error inside/qsic_lane_group: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Not run on this layout: the whole sign-off run, and with it DRC of the GDS
with the trunks, gate-level runs and the sign-off command's equivalence
check. The project's own equivalence proof of the top's synthesized and
routed netlists passes.
