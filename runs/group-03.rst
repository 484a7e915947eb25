group-03 and group-04: qsic_lane_group to GDS
=============================================

These are the first runs of the group past global route. The RTL change that
registers ``iso_en`` and the save buses sits at the top, and the group's
netlist came out of synthesis unchanged. Placement now ends with a setup
repair. The clock tree, the global route behind it, the detailed route and
the final database, DEF and GDS are new stages, and the hand-off views are
written from the routed layout. From placement to views a run takes under
three minutes on 8 threads.

``group-04`` differs from ``group-03`` in one step of the flow. After the
repair on the global routes, the routes are now made again in full, where
``group-03`` updated only the nets that the repair touched. The top needed
that change (record "top-06 to top-23"), and the group was run again so that
both levels come from the same flow.

Results
-------

Slack is at the slow corner (1.08 V, 125 C) with the flow constraints, 5%
derates and 195 ps of setup uncertainty. From the clock tree on, hold is read
at the slow and the fast corner (1.32 V, -40 C) together, so the figure is
that of the fast one.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Global route, ideal clock
     - Clock tree
     - Global route behind the tree
     - Routed, extracted
   * - setup WNS / TNS (ns), ``group-03``
     - +0.43 / 0
     - +0.30 / 0
     - +0.42 / 0
     - +0.34 / 0
   * - setup WNS / TNS (ns), ``group-04``
     - +0.43 / 0
     - +0.30 / 0
     - +0.32 / 0
     - +0.26 / 0
   * - hold WNS (ns), ``group-03``
     - -0.54
     - +0.10
     - +0.10
     - +0.05
   * - hold WNS (ns), ``group-04``
     - -0.54
     - +0.10
     - +0.07
     - +0.04
   * - cell area, SRAMs not included (um2), ``group-04``
     - 471,513
     - 483,494
     - 486,070
     - 486,070
   * - global route overflow (tracks)
     - 0
     -
     - 0
     -
   * - router violations
     -
     -
     -
     - 0

The tree has 3,468 sinks behind 575 buffers in 7 levels, each leaf driving 8
pins or fewer. Its latency is 1.29 to 1.42 ns, and the builder reports
132 ps of skew. Hold was repaired with 0.1 ns in hand at both corners, which
took about 300 buffers over the tree and global route stages. On extracted
wires 0.04 ns of it is left, at the ``rst_n`` inputs of the context
registers.

The detailed route had 227 violations after its first pass and none after
the fourth. Every input port has an antenna diode next to it, since the top
sees only the group's abstract (212 diodes). The router added 38 jumpers, and
``check_antennas`` finds nothing after it. The rows hold 38,531 filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), placed before the route. Decap
cells are left out because they break Metal1 spacing.

Hand-off views
--------------

``build/qsic_lane_group/final`` holds the abstract LEF, the GDS and one
Liberty file for each corner. Each Liberty file comes from a session that
loads that corner alone, from the flow constraints less their
``set_driving_cell`` line, with the routed wires extracted. The GDS is the
routed DEF with the kit's cell layouts and the SRAM layout merged in. It
was streamed again once the streaming script gave every LEF macro an ORIGIN
(record "top-06 to top-23"). The group has no mirrored abstract, so no cell
moved, and the check that every instance lies inside the die passes.

The layout of ``group-04`` is in ``group-04-layout.png``, and the congestion
map of its global route before the tree in ``group-04-congestion.png``.

Sign-off
--------

``signoff run`` with ``--only slack,electrical,placement,macros,grid,routing,antenna``
on ``final.def`` and ``final.gds`` passed every item of those checks on both
runs, except one item in each: the open row of ``signoff/pending``, which
now holds nothing open. For ``group-04``::

   FAIL  slack        36 of 37 items passed, 136 s
           fail pending/*: nothing fails under the pending row qsic_lane_group:slack: remove the row
   FAIL  routing      6 of 7 items passed, 221 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   figures: die_area_um2=1.0794e+06 core_area_um2=1.0606e+06 cell_area_um2=4.8988e+05
            wire_length_um=1.3456e+06 period_ns=6.451 setup_slack_ns=0.11124 hold_slack_ns=0.028478

``group-03`` had read 0.280 ns of setup and 0.031 ns of hold slack there. The
rows ``qsic_lane_group:`` placement, macros, grid, routing, antenna, slack and
electrical can go.

Sign-off reads 0.15 ns less setup slack than the flow on ``group-04``. Its
worst path runs through the BIST compare, where an ``sg13g2_nand3_1`` drives
103 fF and takes 1.44 ns::

   0.6060    5.3997 ^ _49644_/Y (sg13g2_o21ai_1)
   1.4367    6.8364 v _49664_/Y (sg13g2_nand3_1)
   0.4409    7.2773 v _49665_/X (sg13g2_and2_1)
             0.1112   slack (MET)

The flow's own extraction reads that wire lighter. A setup margin on the
global routes, as the top has, would keep such a gate out of reach.

``signoff run --early`` on the placed DEF (``build/qsic_lane_group/place.def``)
passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL, as an early
run always ends)::

   PASS  constrained  19 of 19 items passed, 32 s
   PASS  exceptions   3 of 3 items passed, 32 s
   PASS  sdc          20 of 20 items passed, 32 s
   figures: timed_endpoints=18072 exceptions=5 excepted_endpoints=0

Not checked
-----------

DRC and LVS of the GDS, the drop analysis, power and the clock, corner and
constraint checks of sign-off were not run on the routed layout. The antenna
diodes at the inputs are seen by ``check_antennas`` only through the LEF's
rules, and the stricter deck of the closing notes was not run.
