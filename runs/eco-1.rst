eco-1: the counter clear as a functional ECO on top-36
======================================================

Release 1.1 adds the counter clear of the interface page (section counter
clear under registers) to release 1.0.1. The change is made on the routed
top of the release, ``top-36``, by ``flow/eco_counter_clear.tcl`` and
``flow/eco_hold.tcl`` (``make qsic_eco-final``), with the RTL and bench
changes as patches in ``eco/``. ``qsic_lane_group`` is not touched. The
figures below come from the layout that the scripts of commit ``891a1fc``
make from ``top-36`` (the same database whenever they run, since the flow
repeats exactly at 8 threads), read by ``signoff run signoff/qsic_eco.toml``
with ``--only`` subsets and by the project's own checks. A whole sign-off
of this layout is part of the release run ``release-1.1``.

What was added
--------------

The gates were written by hand from the patched RTL, not taken from a
resynthesis. In the AXI slave an 11-gate decode recognizes a counter write
that would get OKAY (idle, address and data held, no failed write, core
ready, four strobes, address 0x10 to 0x2C), and 21 gates in front of the D
pins of ``state``, ``s_axi_bvalid``, ``req``, ``req_write``, ``req_both``
and ``req_addr`` send it to the core registers as a plan commit is sent.
In ``qsic_regs`` 31 gates decode the clear of each counter from the request
and its word address, two copies a counter so that no net drives more than
eight pins, and 128 gates in front of the counters' D pins load that
cycle's events (a mux on the bits that an event can reach) or clear the
bit. No register was added, so the scan chains are those of the release.

Each gate takes its inputs from the net of the signal's buffer tree that
has a pin nearest the gate and fewer than eight loads, so that its wire is
a short branch of a route that passes there; where no pin lies within
60 um, one new buffer at the nearest pin carries the signal (61 buffers).
The gates are placed at the registers that they feed, the fillers around
them are taken out, every start cell is locked, and the detailed placer
puts the new cells on free sites. The changed nets are routed with global
routing held to Metal2 to Metal4.

The hold of the new paths from the AXI clock's registers into the core
clock's counters is repaired on the extracted routes, first at the fast
corner and then at the typical one, each in a session of its own, with
every cell of the release held (``set_dont_touch``) so that the repair can
only add buffers: 17 at the fast corner, none at the typical one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - top-36 (release 1.0.1)
     - eco-1
   * - Cells added, removed, resized, moved
     -
     - 269, 0, 3, 0
   * - Nets rerouted
     -
     - 576
   * - Router violations
     - 0
     - 0
   * - Setup slack, worst mode and corner
     - +0.302 ns
     - +0.302 ns
   * - Hold slack, worst (func, fast)
     - +0.082 ns
     - +0.082 ns
   * - Hold slack, func, typical
     - +0.145 ns
     - +0.145 ns
   * - ``sym_ready`` slack after its 3.5 ns budget, slow
     - +0.370 ns
     - +0.538 ns
   * - ``sym_ready`` margin in the hand-off model, slow
     - 0.121 ns
     - 0.288 ns
   * - Power, workload
     - 216.18 mW
     - 216.19 mW
   * - Wire length
     - 5,649,661 um
     - 5,672,832 um

The frozen check's lines, with the release's routed top as the start:

.. code-block:: text

   ports        0 changes
   pins         0 changes
   pin_order    0 changes
   outline      0 changes
   placement    0 changes
   clock_tree   0 changes
   figures: cells_added=269 cells_removed=0 cells_resized=3 cells_moved=0 nets_rerouted=576

The equivalence check (``make qsic_eco-equiv``) proves both the synthesized
patched RTL and the ECO's routed netlist equal to the patched RTL
(``Verdict: EQUIVALENT (exit 0)``, 26 s and 25 s). The same check of the
ECO's netlist against the released RTL, run as a bad input, fails: the
checker ends ``INCONCLUSIVE (exit 2)`` at its 1,200 s budget, and its
diagnosis names the new clear decode (``eco_regs_word_low_zero`` and its
neighbours) as the place where a change mends all. The ECO's abstract equals the release's line for line (``make
eco-handoff``).

Attempts that failed
--------------------

The first script repaired as the flow's ECO stage does, with
``repair_design`` and ``repair_timing -setup -setup_margin 0.3`` on the
whole design. The layout tool's ``repair_design`` moved 42,284 start cells
a few microns (its cell moves), and its setup repair was taken back at a
worst slack of -12.2 ns on a reset path, because the new loads had been
tied straight to registers' Q nets: ``u_axi_slave.req_addr[3]`` then drove
a new wire across the die from a ``sdfrbpq_1`` (3.67 ns). Tapping the
buffer tree near the gates, with no design repair, cured both; the gates
are built within the slew, load and fanout limits instead.

In the next layouts the router moved wires of the port nets
``scan_sw_out[0]`` and ``scan_sw_out[6]`` on Metal5 and TopMetal1 to make
way for the new nets, and the abstract's antenna areas of those pins
changed (``ANTENNAPARTIALMETALAREA 469.696`` against ``468.482``). Marking
the port nets with the database's do-not-touch flag, giving them to the
router first, and leaving out its antenna cure changed nothing there (the
last only left four new nets over the antenna ratio). Holding the changed
nets' global routes to Metal2 to Metal4 made the abstract equal.

The hold repair was first run in the ECO's own session with the slow,
typical and fast corners loaded. The layout tool then timed the fast
corner with delays near the slow one's (``eco_tap_29`` 0.160 ns where
sign-off reads 0.047 ns), met hold there, and sign-off found the new paths
short by 0.087 ns at the fast corner and 0.058 ns at the typical one
(``u_axi_slave.req_addr[15]`` to ``u_regs.counter[3][1]``, 42 endpoints).
The same repair also padded narrow endpoints by resizing release cells,
among them four input-port delay cells, which changed the abstract's
``ANTENNAMAXAREACAR``. A session for each corner, with the release's
cells held, cured both; with the fillers in place that repair first found
no room (``RSZ-9913``), so the fillers around the ECO's gates are taken
out before it.

The sym_ready margin
--------------------

The release's sign-off slack of ``sym_ready`` is +0.370 ns (release 1.0:
+0.455 ns); the 0.121 ns that the README gave is the margin of the
hand-off timing model, which the read-back check computes from the
Liberty view (release 1.0: 0.576 ns). The two releases were timed again
from sign-off's own netlists, parasitics and constraints, and the
timing models written again for both layouts in one way:

* About 0.33 ns of the model's drop comes from how the model was written.
  Release 1.0's views came from the flow's own extraction with the
  platform's 2 ohm vias, which read the clock-to-``sym_ready`` arc 0.32 ns
  below its own sign-off parasitics; release 1.0.1's views use the kit's
  via resistance and match sign-off (longest tree path 2.584 against
  2.582 ns).
* About 0.1 ns comes from the layout. ``sym_ready`` is ``rst_n`` and not
  the BIST hold, and in ``top-36`` the core reset synchronizer's branch
  became the worst path: its buffer chain starts with three ``buf_2`` on
  hops of 137 to 194 um along the row at y = 537 to 548 um (0.342 ns
  slower than the same register's path in ``top-35``), and the tree of
  ``top-36`` has one more level (flop latency 2.272 to 2.582 ns against
  2.037 to 2.238 ns). The port buffer and the AND gate sit at the pin in
  both layouts, and the placement change between the two layouts moved
  neither end of the path.

The step that left the chain small was found afterwards by running the
global-route stage of ``top-36`` again from its clock-tree database, on 8
threads, with the three buffers' cells printed after each repair. The
clock-tree stage leaves all three as ``buf_8``, and the global stage's
repair of slew and capacitance keeps them. Its setup repair then takes all
three to ``buf_2``. Before detailed routing that repair sizes every cell
for slack and area together, not only those on failing paths, and it
resized 2,042 cells in ``top-36``, 756 of them down. The path's estimated
slack after global route was +0.219 ns, above the stage's setup margin of
0.15 ns, so the repair spent the rest on area. The rerun gave the same cells
as the release database. The scripts and settings of the clock-tree and
global stages are the same for ``top-35`` and ``top-36``, which differ in
their placement (input buffers and SRAM read registers at their pins) and
in the group views that the top was built on. The new placement gave this
branch three long hops, where a small driver costs most. We did not
rebuild ``top-35`` to see its chain at the same step.

The ECO script widens every ``buf_2`` on the worst ``sym_ready`` path to
``buf_8`` in its own place, where the fillers on its right give the
width (``rebuffer30740``, ``load_slew52791``, ``rebuffer30798``). The
slack comes to +0.538 ns in sign-off and the model's margin to 0.288 ns;
the BIST hold's path (+0.686 ns) is then the next.

Own checks and a first whole sign-off
-------------------------------------

The project's own checks ran on ``eco-1`` by ``make eco-checks``, with the
ECO top beside the released group.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check on eco-1
     - Result
   * - Scan shift
     - 24 chains, 1,360 shift cycles, ``SCAN PASS``
   * - Control outputs after reset
     - ``RESET PASS`` in func, iso, off and async
   * - Four-state run with the region unknown
     - 7,297 cycles without an unknown output, vectors matched on all 7,318
       lines; the copy with one clamp open fails as it must
   * - Memory BIST
     - passes on all 16 memories, and a stuck cell in each part is reported
       alone
   * - Clamp structure
     - 108 clamps on 108 region outputs, no buffer before them
   * - Flat timing
     - every mode at the slow and fast corners, worst setup +0.301 ns
       (func slow, +0.180 ns on ``top-36``), hold +0.055 ns
   * - Hand-off read-back
     - not run on ``eco-1``, since it compares the hand-off set with the
       ECO's sign-off report, which only the whole sign-off writes

A whole sign-off of the working build then ran, on the group, the top and
an ECO layout that a ``make`` call at 4 threads had built again (a stage's
thread count is one of its inputs, so the stage ran anew; it added the same
269 cells). The group and the top gave SIGNOFF PASS. On the ECO top the
``lvs`` check ended in an ERROR, ``inside/qsic_lane_group: nothing shows
that this macro is clean``: the ECO's design description named every file
by its path in the patched copy, the group's sources too, so the command
did not take the group for the one that it had signed off. Commit
``98ae9cd`` keeps the released paths for every file that the patches leave
unchanged. The machine was replaced before that run ended, and its reports
are lost; the release run ``release-1.1`` is the whole sign-off of the ECO.

Not checked here
----------------

* The whole sign-off of the ECO top is in ``release-1.1``, not here.
* The bench's new tests are listed in ``tb/README.rst`` of the patched
  copy. A clear during the BIST hold and a clear at 0xFFFF in the same
  cycle as an event of that counter were not tested in this run; the
  bench has tested both since ``release-1.1`` (its last section).
