Runs
====

Every run below went from synthesis through global route at the slow corner
(1.08 V, 125 C). The first table gives each run at that global route, before
any clock tree, so hold is read on ideal clocks there. Area is the cell area
after placement, SRAMs and groups not included. Runs that went on to the
clock tree and detailed routing are in the second table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 16 8 16

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - ``group-01``
     - global route
     - +0.18
     - 0
     - -0.28
     - 0
     - not run
     - 994,039
   * - ``top-01``
     - global route
     - -1.32
     - -214
     - -0.41
     - 1,069
     - not run
     - 2,091,938
   * - ``top-02``
     - global route
     - -1.80
     - -382
     - not recorded
     - 848
     - not run
     - not recorded
   * - ``top-03``
     - global route
     - -1.63
     - -159
     - -0.45
     - 126
     - not run
     - 2,093,451

   * - ``group-02``
     - global route
     - +0.25
     - 0
     - -0.54
     - 0
     - not run
     - 477,033
   * - ``top-04``
     - global route
     - -0.80
     - -29.3
     - -0.48
     - 7
     - not run
     - 1,307,368
   * - ``top-05``
     - global route
     - -0.70
     - -14.0
     - -0.47
     - 11
     - not run
     - 1,308,832
   * - ``group-03``
     - final GDS and views
     - +0.43
     - 0
     - -0.54
     - 0
     - 0
     - 471,513
   * - ``group-04``
     - final GDS and views
     - +0.43
     - 0
     - -0.54
     - 0
     - 0
     - 471,513
   * - ``top-06``
     - global route
     - -0.60
     - -5.59
     - -0.44
     - 66
     - not run
     - 1,543,771
   * - ``top-07``
     - global route
     - -0.62
     - -12.05
     - -5.97
     - 12
     - not run
     - 1,539,491
   * - ``top-08``
     - global route
     - +0.17
     - 0
     - -0.53
     - 242
     - not run
     - 1,579,426
   * - ``top-09``
     - global route
     - +0.34
     - 0
     - -0.45
     - 28
     - not run
     - 1,588,897
   * - ``top-10``
     - global route
     - -0.11
     - -0.49
     - -0.44
     - 8
     - not run
     - 1,595,369
   * - ``top-11``
     - global route
     - +0.13
     - 0
     - -0.45
     - 24
     - not run
     - 1,591,187
   * - ``top-12``
     - global route
     - +0.34
     - 0
     - -0.45
     - 7
     - not run
     - 1,588,897
   * - ``top-13``
     - global route behind the tree
     - +0.39
     - 0
     - -0.46
     - 1
     - not run
     - 1,578,934
   * - ``top-14``
     - global route behind the tree
     - +0.45
     - 0
     - -0.47
     - 3
     - not run
     - 1,590,643
   * - ``top-15``
     - final GDS
     - +0.45
     - 0
     - -0.46
     - 1
     - 25
     - 1,587,857
   * - ``top-16``
     - global route behind the tree
     - +0.21
     - 0
     - -0.50
     - 0
     - not run
     - 1,590,862
   * - ``top-17``
     - final GDS
     - +0.22
     - 0
     - -0.50
     - 0
     - 0
     - 1,590,862
   * - ``top-18``
     - global route behind the tree
     - +0.22
     - 0
     - -0.50
     - 0
     - not run
     - 1,591,586
   * - ``top-19``
     - global route behind the tree
     - +0.28
     - 0
     - -0.46
     - 0
     - not run
     - 1,594,721
   * - ``top-20``
     - final GDS
     - +0.35
     - 0
     - -0.44
     - 0
     - 0
     - 1,591,245
   * - ``top-21``
     - global route behind the tree
     - +0.01
     - 0
     - -0.51
     - 24
     - not run
     - 1,592,439
   * - ``top-22``
     - final GDS
     - +0.01
     - 0
     - -0.51
     - 4
     - 0
     - 1,592,439
   * - ``top-23``
     - final GDS
     - +0.01
     - 0
     - -0.51
     - 6
     - 0
     - 1,608,669

Behind the tree slack is read with propagated clocks, and hold at the slow
and fast corners together. The routed figures come from extracted wires.
Overflow is that of the global route behind the tree, and DRC counts the
router's own violations after detailed routing. Area is taken behind the
tree, where repair gives back some of the area that placement took.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 12 12 14

   * - Run
     - Tree WNS (ns)
     - Tree hold (ns)
     - Routed WNS / TNS (ns)
     - Routed hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - ``group-03``
     - +0.30
     - +0.10
     - +0.34 / 0
     - +0.05
     - 0
     - 0
     - 487,233
   * - ``group-04``
     - +0.30
     - +0.10
     - +0.26 / 0
     - +0.04
     - 0
     - 0
     - 486,070
   * - ``top-13``
     - +0.13
     - +0.10
     - not routed
     -
     - 3
     - not run
     - 1,394,457
   * - ``top-14``
     - +0.18
     - +0.10
     - not routed
     -
     - 1
     - not run
     - 1,417,150
   * - ``top-15``
     - 0.00
     - +0.10
     - +0.21 / 0
     - +0.08
     - 0
     - 25
     - 1,425,227
   * - ``top-16``
     - +0.11
     - +0.10
     - not routed
     -
     - 3
     - not run
     - 1,398,949
   * - ``top-17``
     - +0.11
     - +0.10
     - -0.14 / -0.14
     - +0.05
     - 0
     - 0
     - 1,404,266
   * - ``top-18``
     - +0.04
     - +0.10
     - not routed
     -
     - 39
     - not run
     - 1,405,225
   * - ``top-19``
     - +0.17
     - +0.10
     - not routed
     -
     - 1
     - not run
     - 1,400,437
   * - ``top-20``
     - +0.03
     - +0.10
     - +0.12 / 0
     - +0.06
     - 0
     - 0
     - 1,401,011
   * - ``top-21``
     - -0.27
     - +0.10
     - not routed
     -
     - 8
     - not run
     - 1,400,134
   * - ``top-22``
     - -0.27
     - +0.10
     - -0.17 / -0.17
     - +0.05
     - 0
     - 0
     - 1,393,581
   * - ``top-23``
     - -0.30
     - +0.10
     - +0.24 / 0
     - +0.06
     - 0
     - 0
     - 1,399,869
   * - ``top-24``
     - not recorded
     - not recorded
     - -0.03 / -0.07
     - +0.06
     - 0
     - 0
     - not recorded
   * - ``group-05``
     - +0.31
     - +0.10
     - +0.16 / 0
     - +0.06
     - 0
     - 0
     - 487,214
   * - ``group-06``
     - +0.31
     - +0.10
     - +0.34 / 0
     - +0.06
     - 0
     - 0
     - 487,214
   * - ``top-28``
     - 0.00
     - +0.10
     - +0.34 / 0
     - +0.05
     - 0
     - 0
     - 1,411,576
   * - ``top-29``
     - 0.00
     - +0.10
     - +0.30 / 0
     - +0.07
     - 0
     - 0
     - 1,411,576
   * - ``top-30``
     - +0.03
     - +0.10
     - +0.31 / 0
     - +0.05
     - 0
     - 0
     - 1,409,291
   * - ``group-07``
     - +0.37
     - +0.10
     - +0.39 / 0
     - +0.02
     - 0
     - 0
     - 484,280
   * - ``top-31``
     - +0.07
     - +0.10
     - +0.22 / 0
     - +0.06
     - 0
     - 0
     - 1,411,454
   * - ``top-33``
     - not recorded
     - not recorded
     - not routed
     -
     - 11
     - not run
     - not recorded
   * - ``group-10``
     - +0.38
     - +0.10
     - +0.38 / 0
     - +0.10
     - 0
     - 0
     - 482,309
   * - ``top-35``
     - +0.03
     - +0.10
     - +0.36 / 0
     - +0.09
     - 0
     - 0
     - 1,408,257
   * - ``group-11``
     - +0.34
     - +0.10
     - +0.37 / 0
     - +0.09
     - 0
     - 0
     - 483,879
   * - ``top-36``
     - 0.00
     - +0.10
     - +0.31 / 0
     - +0.09
     - 11 within the held-back tracks
     - 0
     - 1,395,159
   * - ``top-36-trace``
     - +0.05
     - +0.10
     - +0.20 / 0
     - +0.10
     - 0
     - 0
     - 1,412,652
   * - ``eco-1``
     - ECO on the routed top-36
     -
     - +0.31 / 0
     - +0.09
     - none (only changed nets)
     - 0
     - top-36 + 2,870 (sign-off cell area)
   * - ``top-37``
     - -0.19
     - +0.02
     - +0.27 / 0
     - +0.09
     - 0
     - 0
     - 1,404,004
   * - ``top-38``
     - +0.01
     - +0.10
     - +0.28 / 0
     - +0.09
     - 0
     - 0
     - 1,406,040

Eight-lane derivative
---------------------

Runs of the derivative ``qsic8`` (``make CONFIG=qsic8``, 8 threads). The
figures are those of the global route behind the clock tree, with
propagated clocks, except for ``qsic8-top-01`` and ``qsic8-top-02``, which
stopped at the global route of the placement. Overflow gives the gcell
edges over the adjusted capacity and, after the slash, those beyond the
tracks that the adjustments hold back, which the detailed stage refuses.
Routed runs give the flow's routed figures after the ECO stage. Area is
the cell area after placement, SRAMs and groups not included.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 10 10 14 10 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (edges)
     - DRC
     - Area (um2)
   * - ``qsic8-group-01``
     - global route
     - +0.23
     - 0
     - +0.08
     - 104 / 31
     - not run
     - not kept
   * - ``qsic8-group-02``
     - global route
     - -0.03
     - not kept
     - +0.08
     - 640 / 71
     - not run
     - not kept
   * - ``qsic8-group-03``
     - global route
     - -0.38
     - not kept
     - not kept
     - 117 / 0
     - not run
     - not kept
   * - ``qsic8-group-04``
     - GDS
     - routed -1.14
     - routed -95.94
     - routed +0.09
     - 141 / 0
     - 0
     - not kept
   * - ``qsic8-group-05``
     - global route
     - +0.31
     - 0
     - not kept
     - 48 / 3
     - not run
     - not kept
   * - ``qsic8-group-06``
     - GDS
     - +0.33, routed +0.34
     - 0, routed 0
     - +0.04, routed +0.10
     - 21 / 0
     - 0
     - 924,517
   * - ``qsic8-top-01``
     - global route of the placement
     - not kept
     - not kept
     - not kept
     - 8,502 / not counted
     - not run
     - not kept
   * - ``qsic8-top-02``
     - global route of the placement
     - -0.12
     - -0.78
     - not kept
     - 14 / 0
     - not run
     - 2,573,300
   * - ``qsic8-top-03``
     - global route
     - -0.16
     - -1.33
     - +0.03
     - 20 / 3
     - not run
     - not kept
   * - ``qsic8-top-04``
     - global route
     - -0.03
     - -0.03
     - +0.08
     - 6 / 3
     - not run
     - not kept
   * - ``qsic8-top-05``
     - global route
     - -0.11
     - -0.11
     - +0.07
     - 2 / 1
     - not run
     - not kept
   * - ``qsic8-top-06``
     - global route
     - +0.10
     - 0
     - +0.06
     - 2 / 2
     - not run
     - not kept
   * - ``qsic8-top-07``
     - global route
     - -0.11
     - -0.11
     - +0.07
     - 2 / 1
     - not run
     - not kept
   * - ``qsic8-top-08``
     - global route
     - -0.15
     - -0.57
     - +0.05
     - 10 / 9
     - not run
     - not kept
   * - ``qsic8-top-09``
     - GDS
     - -0.20, routed +0.35
     - -0.20, routed 0
     - +0.07, routed +0.09
     - 2 / 0
     - 0
     - 2,587,723
   * - ``qsic8-top-10``
     - GDS
     - -0.09, routed +0.18
     - -0.09, routed 0
     - +0.06, routed +0.09
     - 1 / 0
     - 1, then 0 after the ECO stage
     - 2,595,588
   * - ``qsic8-top-12``
     - GDS
     - +0.18, routed +0.13
     - 0, routed 0
     - +0.07, routed +0.09
     - 6 / 0
     - 0
     - 2,600,155
   * - ``qsic8-top-13``
     - GDS
     - -0.11, routed +0.07
     - not kept, routed 0
     - not kept, routed +0.09
     - 3 / 0
     - 0
     - not kept
   * - ``qsic8-top-14``
     - global route behind the tree
     - not kept
     - not kept
     - not kept
     - 89 / 164
     - not run
     - not kept
   * - ``qsic8-top-15``
     - GDS
     - not kept, routed -0.07
     - not kept
     - not kept, routed +0.09
     - 1 / 0
     - 0
     - not kept
   * - ``qsic8-top-16``
     - GDS
     - -0.03, routed +0.27
     - -0.03, routed 0
     - +0.05, routed +0.08
     - 0 / 0
     - 0
     - 2,581,129

Records of the derivative's runs:

- "qsic8-outline: sizes and outlines of the eight-lane derivative", both
  synthesis counts and the outlines that the rule gives.
- "qsic8 placements: the derivative's group and top through global route",
  the lane columns of the group, the channel and corner of the top, and the
  first placed top's congestion and drop.
- "qsic8-routed: the first routed passes of the derivative", with the
  sign-off command's whole runs on both levels and the own checks.
- "release-1.1-rebuild", release 1.1 built again from the sources that also
  build the derivative, to the same hashes.
- "ci-f6ee2f9", the whole CI with the derivative added, beside a sign-off
  run.
- "release-1.2", the reset crossings mended in the RTL, the tests of a
  reset split across a capture edge on the old and the new RTL, the timing
  of the reset clears, and ``top-37`` and ``qsic8-top-12`` laid out on it.
- "release-1.3", the AXI port closed ahead of the core reset and cleared
  from the fall of ``axi_rst_n``, the review of the change, the tests on
  release 1.2 and 1.3, the cause of ``qsic8-top-12``'s setup miss, and
  ``top-38`` and ``qsic8-top-13`` to ``qsic8-top-16``, and after the
  release the bench's check of memory accesses in the hold and the whole
  runs of ``qsic8-top-16``.
- "ci-24b2471", the whole CI on the working build after the correlator
  unit test's repair.
- "release-1.3-signoff", one ``make signoff`` of both configurations from
  a clean clone of commit ``784be3d``, with SIGNOFF PASS at all four levels
  and every own check passing on both tops.
- "ci-d05e71a", the whole CI from a clean clone with an empty build folder
  and an empty ``HOME``.

Runs up to ``top-03`` used a copy of the RTL with four lanes a group, later
ones the RTL with two.

Records of the runs that decided something:

- "Outlines from the first synthesis counts": how both outlines follow from
  the synthesis counts, before and after the lane count was lowered.
- "group-01: first qsic_lane_group through global route", with the
  floorplan check seen to fail on a damaged copy.
- "top-01 to top-03: SRAM stack congestion at the top", and the scan order
  by strips.
- "group-02, top-04 and top-05: two lanes a group", and the isolation
  enable's pin.
- "group-03 and group-04: qsic_lane_group to GDS", with the group's sign-off
  checks of slack, layout and antennas.
- "top-06 to top-23: the top on the new RTL, through detailed routing", with
  the scan enable's budget, the pin edges, the SRAM channel, the supply via
  stacks and the isolation clamps.
- "top-24 to top-28: symbol write bus, clamps and the ECO stage", with the
  faults that the gate-level runs found at the region's boundary and the
  setup misses that only sign-off's extraction showed.
- "top-29: IR drop of the top's grid", with the trials of the rail stacks
  and the Metal5 straps.
- "top-30: a grid for point feeds", with the taps at the load centres on
  TopMetal1 trunks.
- "top-31 to top-35: the new RTL, chain ends, hold on extracted wires", with
  the scan chain ends, the ECO stage's hold repair and the port buffers.
  Only the rows of top-31, top-33 and top-35 (and of their groups) are in
  the table above, since the builds between them were overwritten.
- "release-1.0", the whole sign-off run of the released commit.
- "group-11 and top-36: hand-off timing, via resistance and the read
  registers", with the hand-off SPEF, the budgets' reference register, the
  read-back's timer, the input buffers and the router's start rule. The
  rows before top-36 came from the database's estimated via resistance.
  ``top-36-trace`` rebuilt the placement before the input buffers, to
  trace the 0.13 ns of setup that ``top-36`` gained over it.
- "release-1.0.1", the whole sign-off run of the released commit, and
  "ci-16fbc03", the whole CI on it.
- "eco-1: the counter clear as a functional ECO on top-36", with the
  hand-written gates, the taps of their signals, the port nets that the
  router moved, the hold repair one corner at a time, and the trace of the
  ``sym_ready`` margin.
- "ci-efada0e" and "ci-1c50fc5", the whole CI with the ECO added, before
  and after its steps were regrouped, with ``ci-91abc5d`` on an idle
  machine.
- "release-1.1", the whole sign-off run of release 1.1: the group, the
  top and the ECO top.
- "release-1.1-2", the whole sign-off run of release 1.1 again, on the
  commit with the ECO bench's last tests, and ``ci-5d04759`` beside it.

Sign-off figures
----------------

The last whole runs of every level are those of one ``make signoff`` from a
clean clone of commit ``784be3d`` (``runs/release-1.3-signoff.rst``):
``group-11`` SIGNOFF PASS (30 checks), ``top-38`` (31 checks),
``qsic8-group-06`` (29 checks) and ``qsic8-top-16`` (31 checks), each with
the figures of its earlier whole run below, as the ``record`` check found.

Release 1.3's whole runs were made one level at a time on the working
build on commit ``a3f232f`` (``runs/release-1.3.rst``): ``group-11``
SIGNOFF PASS (29 checks), ``top-38`` SIGNOFF PASS (30 checks, setup
+0.282 ns, hold +0.084 ns, IR VDD 0.93%, VSS 0.62%, VDD_SW 0.51%, power
215.8 mW, DRC clean in 3,488 s, coverage 97.6% and 95.6%, mutants 26 of 30
and 20 of 20) and ``qsic8-group-06`` SIGNOFF PASS (28 checks). The derivative's top
``qsic8-top-16`` gave SIGNOFF PASS (30 checks, setup +0.260 ns, hold
+0.077 ns, IR VDD 0.71%, VSS 0.81%, VDD_SW 0.89%, power 384.2 mW, DRC
clean in 6,567 s, coverage 97.6% and 95.6%, mutants 26 of 30 and 18 of 20)
in a whole run with ``--record`` on commit ``24b2471``'s sources. The figures are also in
``runs/signoff.csv``, which the command's ``--record`` wrote.

Release 1.2's whole runs were made one level at a time on the working
build (``runs/release-1.2.rst``): ``group-11`` SIGNOFF PASS (30 checks),
``top-37`` SIGNOFF PASS (31 checks, setup +0.260 ns, hold +0.077 ns, IR
VDD 0.59%, VSS 0.54%, VDD_SW 0.51%, power 214.2 mW, DRC clean in 3,387 s,
coverage 97.6% and 95.7%, mutants 27 of 30 and 20 of 20),
``qsic8-group-06`` SIGNOFF PASS (29 checks) and ``qsic8-top-12``
with its setup miss open, in a whole run that the machine's memory limit stopped after 22 checks (16:18 UTC), a second one, started at 16:43, was stopped with the machine before its verdict. Release 1.1's figures follow.

Whole runs of the sign-off command of release 1.1. The release run
``release-1.1-2`` is the last, on the layouts ``group-11``, ``top-36`` and ``eco-1`` of commit
``a95daab``, and its record holds the verdict lines and the report
excerpts. ``release-1.1`` on commit ``98ae9cd`` built the same layouts and
gave the same figures but one: its ECO bench caught 19 of the 20 control
mutants, against 20 now. Its group and top figures equal those of ``release-1.0.1`` on
commit ``16fbc03``. The figures are also in ``runs/signoff.csv``, which the
command's ``--record`` writes and its ``record`` check compares.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - ``qsic_lane_group`` (group-11)
     - ``qsic`` (top-36)
     - ``qsic-eco`` (eco-1)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup / hold, worst over modes and corners
     - +0.375 / +0.096 ns
     - +0.302 / +0.082 ns
     - +0.302 / +0.082 ns
   * - IR drop (limit 0.25% group, 1.35% top)
     - VDD 0.055%, VSS 0.055%
     - VDD 0.72%, VSS 0.69%, VDD_SW 0.51%
     - the same as the top
   * - Power at the workload
     - 44.9 mW
     - 216.18 mW with both groups
     - 216.19 mW with both groups
   * - DRC / LVS
     - clean / clean
     - clean / clean
     - clean / clean
   * - Frozen design and the ECO's goals
     -
     -
     - 0 changes in six items; 269 cells added, 0 moved, 0 removed, 576
       nets rerouted
   * - Mutants, all modules (bar 26 of 30)
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants, control logic (bar 14 of 20)
     - 18 of 20
     - 19 of 20
     - 20 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 97.6%, 95.4%
     - 97.6%, 95.5%

``release-1.0.1`` on ``group-11`` and ``top-36`` of commit ``16fbc03``
gave the same group and top figures (``runs/release-1.0.1.rst``). The
release run before it, ``release-1.0`` on ``group-10`` and ``top-35``
of commit ``bb21f77``, also gave SIGNOFF PASS at both levels (setup
+0.380 / +0.276 ns, hold +0.085 / +0.071 ns), with the read-back of the
hand-off set failing two rules; its record is ``runs/release-1.0.rst``.
Earlier whole runs were made on group-06 and top-29. The group's then
passed all but mutants, and the top's all but IR drop and the level check,
with setup +0.010 ns and a VSS drop of 1.55%. Their records are
``runs/top-29.rst`` and ``runs/mutants.rst``.
