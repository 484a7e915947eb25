top-06 to top-23: the top on the new RTL, through detailed routing
===================================================================

These runs take the RTL in which ``iso_en`` is registered at its pin and
both save buses are registered in the channel. Synthesis gives 61,341 cells,
12,233 of them registers, against 54,058 before. From ``top-09`` on, the top
is built on the group's routed views from ``group-03``. A run from synthesis
to global route takes about three minutes, and from there to the final GDS
another three.

Results
-------

Slack is at the slow corner with the flow constraints, 5% derates and 195 ps
of setup uncertainty. At global route it is read on ideal clocks, so hold
there has no meaning yet. Cell area leaves out the SRAMs and both groups
(2,555,955 um2).

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Overflow (tracks)
     - Cell area (um2)
   * - ``top-06``
     - none, new RTL
     - -0.60
     - -5.59
     - 66
     - 1,543,771
   * - ``top-07``
     - ``scan_en`` setup over two periods, thin strips at the pin edges and
       in the SRAM gaps
     - -0.62
     - -12.05
     - 12
     - 1,539,491
   * - ``top-08``
     - setup repair at placement, strips 160 um deep
     - +0.17
     - 0
     - 242
     - 1,579,426
   * - ``top-09``
     - group's routed views, strips 80 um deep, SRAM gaps thinned over the
       whole pair
     - +0.34
     - 0
     - 28
     - 1,588,897
   * - ``top-10``
     - density in two steps off the pin edges, less capacity held back on
       Metal2 and Metal3
     - -0.11
     - -0.49
     - 8
     - 1,595,369
   * - ``top-11``
     - residual pins 9.6 um apart
     - +0.13
     - 0
     - 24
     - 1,591,187
   * - ``top-12``
     - one step again, residual pins 4.8 um apart
     - +0.34
     - 0
     - 7
     - 1,588,897
   * - ``top-13``
     - SRAM channel 130 um
     - +0.39
     - 0
     - 1
     - 1,578,934
   * - ``top-14``
     - placement density 0.6
     - +0.45
     - 0
     - 3
     - 1,590,643
   * - ``top-15``
     - thin strip past the corner of u_lanes_aon
     - +0.45
     - 0
     - 1
     - 1,587,857
   * - ``top-16``
     - notch obstruction 0.3 um above the residual pins
     - +0.21
     - 0
     - 0
     - 1,590,862
   * - ``top-17``
     - supply via stacks two cuts across
     - +0.22
     - 0
     - 0
     - 1,590,862
   * - ``top-18``
     - setup repaired on the global routes with 0.15 ns in hand
     - +0.22
     - 0
     - 0
     - 1,591,586
   * - ``top-19``
     - routability-driven placement, less held back on Metal5
     - +0.28
     - 0
     - 0
     - 1,594,721
   * - ``top-20``
     - full global route after the repair behind the tree
     - +0.35
     - 0
     - 0
     - 1,591,245
   * - ``top-21``
     - isolation clamps kept as instantiated
     - +0.01
     - 0
     - 24
     - 1,592,439
   * - ``top-22``
     - less held back on Metal2 and Metal3
     - +0.01
     - 0
     - 4
     - 1,592,439
   * - ``top-23``
     - buffers at the clamped scan outputs
     - +0.01
     - 0
     - 6
     - 1,608,669

Causes and fixes
----------------

**Scan enable.** In ``top-06`` the two worst paths ran from ``scan_en`` to
the ``scan_en`` pins of both groups. The port has 2.58 ns of input delay, its
tree took 1.5 ns, and the group's view asks 2.77 ns of setup at that pin::

   2.58    2.58 ^ input external delay
   0.12    4.09 ^ rebuffer24760/X (sg13g2_buf_16)
   0.00    4.09 ^ u_lanes_aon/scan_en (qsic_lane_group)
  -2.77    3.49   library setup time
          -0.60   slack (VIOLATED)

``scan_en`` only switches between shift and capture, on the tester's 40 ns
clock, and the shift modes of sign-off time it at that period. The flow
constraints (``constraints/qsic_flow.sdc``) now give paths from ``scan_en``
two periods of the capturing clock for setup and keep hold on the launch
edge. Counting in periods of the capturing clock matters here. In ``top-07``
the multicycle counted hold in core clock periods, which moved the hold
check at the AXI slave's registers (on ``axi_clk``) a whole core period out,
so hold read -5.97 ns there.

**Weak drivers.** With the scan enable settled, ``top-07`` missed by 0.62 ns
on a path whose ``sg13g2_nand4_1`` took 1.48 ns on a long wire. Placement
ran no setup repair of its own, only the sizing inside timing-driven global
placement, so placement now ends with ``repair_timing -setup``. From
``top-08`` on, the global route met setup.

**Group pin edges.** The 320 pins of each group sit 2.4 um apart, and the
placer filled the rows in front of them like any other. The overflow of
``top-06`` sat at u_lanes_aon's pin edge and in the channel above it. A strip
80 um deep in front of each pin edge now holds cells to 40%. A strip 160 um
deep (``top-08``) and a second step at 55% (``top-10``) only moved the crowd,
and its overflow, to the strips' far side and towards the residual pins.
Spreading the residual pins (``top-11``) did not help, so it was taken back.
The last overflow at that edge sat at the group's north-west corner, where
wires turn west, and the strip now reaches 20 um past the corner.

**SRAM stack.** The gaps between the banks of a pair, and the gap to
u_lanes_aon, hold cells to 20% from the foot of the pair to its top. The
channel between facing rows went from 100 to 130 um, after the overflow of
``top-09`` lay where that channel meets the middle gap of the context pair.

**Supply via stacks.** The last vertical overflow lay in columns 60 um apart,
at x = 20 + 60k um, which are the top's TopMetal1 straps. Each strap joined
every Metal1 rail by a via stack as wide as the strap, which closed about
5 um of Metal2 to Metal5 in every column. In these gcells the router had 5
vertical tracks, against about 20 elsewhere::

   Vertical congestion ... capacity:5 usage:6 congestion:1
   bbox = (2620.8000, 727.2000) - (2628.0000, 734.4000)

The stacks are now two cuts across (``-max_columns 2``). With this and a
placement density of 0.6, ``top-17`` routed globally with no overflow both
before and behind the clock tree.

**Notch edge.** The first detailed route (``top-15``) left 25 shorts, one on
each residual pin. The pins end exactly on the notch's south edge, where the
routing obstructions of the notch began, and the router counts a pin that
touches an obstruction as a short. The obstructions now start 0.3 um above
the edge, which is too little for a wire to pass.

**Routes after repair.** Behind the tree, setup and hold are repaired on
the global routes. The global stage of ``top-18`` and ``top-19`` ended with
39 and 1 tracks of overflow, although its first route behind the tree had
none. The overflow came from the update after the repair, which reroutes only
the nets that changed and leaves the others where they stand. The routes are
now made again in full after the repair, which takes about a second here.
Routability-driven placement and a Metal5 adjustment of 0.1, from
``top-19``, target the mouth between u_lanes_aon's north-west corner and the
notch, through which every wire of the pocket east of it leaves westward
(the red band in the congestion map).

**Isolation clamps.** ``make check`` on the placed ``top-20`` failed
``scan_region_chains``: no ``scan_sw_out`` port was reached from u_lanes_sw
through a clamp. Timing-driven placement and the setup repair had rebuilt 18
of the 80 ``sg13g2_nor2b_1`` clamps of ``u_iso_clamp`` into the logic around
them, so that outputs of the switched region fed always-on gates other than
their clamp. From ``top-21`` on, placement marks the instances that
``keep_instances`` names (``u_iso_clamp.*``) dont-touch before its first
step. The same check also reported chains of the group broken where they were
whole, because setup repair now puts inverter pairs on some flop outputs. Its
chain tracer passes inverters and counts them, so that a chain must reach each
scan input through an even number.

With the clamps kept, the placement changed enough that the pre-tree global
route of ``top-21`` overflowed by 24 tracks, and by 8 behind the tree, in the
column under the notch's south-west corner, next to the residual pins. Every
detailed route so far had closed in under six passes at Metal2 and Metal3
adjustments of 0.5 and 0.4, so ``top-22`` keeps 0.4 and 0.3 in hand. Its
global route behind the tree has no overflow. The pre-tree route still has 4
tracks over, 3 in that column and 1 at an SRAM pin row, none at a group's
pin edge. That column is again one of the TopMetal1 straps (x = 2360 um),
where the pads of the via stacks on Metal3 and Metal5 take horizontal
tracks at every rail. Moving that strap off the residual pins, or stacks of
one cut, would be the next step.

Behind the tree
---------------

The top's tree is built on the latency in the group's slow view. The clock
pins of both groups are reached about 1.3 ns before the top's own registers,
which is the group's own insertion delay (``top-17``)::

   2.12 source latency u_combiner.fb_i[10]$_DFF_PP0_/CLK ^
  -0.65 target latency u_lanes_sw/clk ^

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``top-17``, routed
     - ``top-22``, routed
     - ``top-23``, global route behind the tree
     - ``top-23``, routed
   * - setup WNS / TNS (ns)
     - -0.14 / -0.14
     - -0.17 / -0.17
     - +0.33 / 0
     - +0.24 / 0
   * - hold WNS, slow and fast (ns)
     - +0.05
     - +0.05
     - +0.05
     - +0.06
   * - global route overflow (tracks)
     - 0
     - 0
     - 0
     -
   * - router violations
     - 0
     - 0
     -
     - 0
   * - cell area (um2)
     - 1,404,266
     - 1,393,581
     - 1,399,869
     - 1,399,869

The tree of ``clk`` has 11,954 sinks, ``axi_clk`` 243 and ``tck`` 54. Repair
behind the tree gives back area. In ``top-23`` it took out 19,405 of the
buffers that placement had put in and sized 28,002 cells down, for 2,911 new
buffers and 719 hold buffers. Each pin of both groups has an antenna diode next to it
(640), since their abstracts state no antenna values. The router added 88
jumpers against antenna violations in ``top-20`` and 107 in ``top-23``, and
``check_antennas`` finds none after it. The rows of ``top-23`` hold 172,135
filler cells.

After detailed routing one endpoint of ``top-17`` missed by 0.14 ns, at
``u_ctx_mgr.ctx_valid[0]``. Its last gate, an ``sg13g2_nor2_1``, took 1.00 ns
on its routed wire, where the global route had left the path 0.22 ns to
spare. From ``top-18`` on, setup is repaired on the global routes with
0.15 ns in hand, and ``top-20`` keeps 0.12 ns once routed.

The one endpoint that ``top-22`` misses, by 0.17 ns, is the ``rst_n`` pin of
u_lanes_aon. The core reset leaves ``u_core_rst_sync`` near the middle of the
top, whose registers it also resets, and crosses about 3 mm to the group in
3.0 ns of buffers. The group's clock pin is reached 1.5 ns before the top's
registers, and its slow view asks 1.45 ns of setup at ``rst_n``::

   0.34    2.79 ^ u_core_rst_sync.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.20    3.00 ^ _060452_/X (sg13g2_mux2_2)
   0.00    5.98 ^ u_lanes_aon/rst_n (qsic_lane_group)
   0.00    7.38 ^ u_lanes_aon/clk (qsic_lane_group)
  -1.45    5.81   library setup time
          -0.17   slack (VIOLATED)

The layout cannot shorten that distance much, since the same net resets the
whole top. In the RTL, u_lanes_aon could take its reset from a synchronizer
of its own next to its pins, as u_lanes_sw does (``u_region_rst_sync``). Its
release would then cross the die as ordinary data into that synchronizer,
with a whole period for the trip.

In ``top-23`` the same path meets timing once routed, with a placement that
differs only by the eight port buffers below, so it stays within reach of
small changes and should be mended in the RTL.

**Clamped scan outputs.** Sign-off on ``top-22`` (below) found the eight
``scan_sw_out`` ports driven straight by their clamps. ``buffer_ports``
leaves the nets of dont-touch cells alone, so placement now frees each clamp
that drives an output port for one ``insert_buffer`` and keeps it again
(``top-23``).

The layout of ``top-23`` is in ``top-23-layout.png``, and the congestion map
of its global route before the tree in ``top-23-congestion.png``. That route
has 6 tracks over, all in the strap column under the notch's south-west
corner. The global route behind the tree, which the detailed route starts
from, has none.

GDS
---

The top's GDS is its DEF with the group's GDS, the kit's cell layouts and
the SRAM layout merged in by KLayout. In the first GDS of ``top-23``
u_lanes_aon, which is mirrored, stood 646 um below the die, from y = -642.6
to 3.8 um. KLayout places a mirrored macro by the ORIGIN of its LEF, and the
group's abstract has none. The streaming script now reads a copy of each LEF
with ``ORIGIN 0 0`` added where it is missing, and stops if any instance lies
outside the die. The final stages of both levels were run again with it.

Checks
------

``make check`` holds every rule at both levels on ``top-23`` and
``group-04``. ``signoff run --early`` on the placed DEFs of ``top-22`` and
``top-23``, with the group's routed views
(``-D group_views=build/qsic_lane_group/final``), passed lock, exceptions,
constrained and sdc both times::

   PASS  exceptions   3 of 3 items passed, 114 s
   PASS  constrained  26 of 26 items passed, 115 s
           note: timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n, trst_n
   PASS  sdc          31 of 31 items passed, 115 s
   figures: timed_endpoints=1.0066e+05 exceptions=15 excepted_endpoints=286 max_delays_ns=6.451

``signoff run --only slack,electrical,placement,macros,grid,routing,antenna``
on ``top-22`` passed placement, grid, antenna, macros and routing but for
their open rows in ``signoff/pending``. It failed two items::

   OPEN  electrical   27 of 28 items passed, 452 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_sw_out[0], ...
   OPEN  slack        64 of 66 items passed, 452 s
           fail setup/func/slow_1p08V_125C: -0.36857 ns (at least 0),
           u_core_rst_sync.released$_DFF_PN0_/Q to u_lanes_aon/rst_n; 1 of 25481 endpoints miss
   figures: ... cell_area_um2=1.3948e+06 wire_length_um=5.4927e+06 period_ns=6.451
            setup_slack_ns=-0.36857 hold_slack_ns=0.022902

Sign-off reads the reset path 0.2 ns slower than the flow did.

The same run on ``top-23`` passed every item of those checks but the open
rows and one endpoint::

   FAIL  electrical   28 of 29 items passed, 373 s
           fail pending/*: nothing fails under the pending row qsic:electrical: remove the row
   OPEN  slack        64 of 66 items passed, 375 s
           fail setup/func/slow_1p08V_125C: -0.089853 ns (at least 0),
           u_correlator.u_estimator.slot$_DFF_PP0_/Q to u_correlator.u_estimator.first4_q[9]$_DFF_PP0_/D;
           1 of 25481 endpoints miss, by 0.08985 ns in all
   FAIL  routing      6 of 7 items passed, 867 s
   figures: ... cell_area_um2=1.4011e+06 wire_length_um=5.5168e+06 period_ns=6.451
            setup_slack_ns=-0.089853 hold_slack_ns=0.044017

The flow had left that path 0.24 ns to spare. It runs through a chain of
weak gates in the correlator's estimator (``sg13g2_a22oi_1``,
``sg13g2_and4_1``, ``sg13g2_a21oi_1``, ``sg13g2_nand4_1``) on long wires,
which sign-off extracts with the kit's maximum RC at the slow corner, about
11% over the nominal rules that the flow's own extraction uses. The slow
corner of the flow should take wire values at that maximum, so that the
repair on the global routes sees them. The rows ``qsic:`` placement, grid,
antenna, macros, electrical and routing of ``signoff/pending`` can go.

Not checked
-----------

DRC and LVS of the GDS, the drop analysis and power were not run. The GDS
of the top holds the group's GDS, but no check has compared the two levels'
layouts. The timing behind the tree is read with both groups as their
Liberty views, so paths inside them are not in these figures.
