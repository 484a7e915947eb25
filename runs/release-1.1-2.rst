release-1.1-2: the whole sign-off run of release 1.1 with its last bench
=======================================================================

The first release run of release 1.1 (``release-1.1``, commit ``98ae9cd``)
was followed by three additions to the ECO's bench: a clear at 0xFFFF in a
one-a-cycle stream, counter accesses in the BIST hold and, on commit
``a95daab``, a BIST request withdrawn in traffic. The earlier two had been
judged only by ``--only`` runs. So release 1.1 was built and judged again
by one ``make signoff`` from a clean clone of ``a95daab``, with an empty
build folder, on 8 threads. Compared with ``98ae9cd`` that commit changes
no RTL, RTL patch or layout script, only the model, the ECO's bench patches
and documents.

Verdicts
--------

::

   SIGNOFF PASS qsic_lane_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF PASS qsic: 30 passed; not applicable: lock, frozen, rebuilt, faults

   SIGNOFF PASS qsic-eco: 31 passed; not applicable: lock, rebuilt, faults

``make signoff`` ended with a status of 0 after 9,061 s (17:02 to 19:32
UTC). Every own check passed on both tops, and ``make eco-handoff`` printed
``the abstract of the ECO top equals release 1.0.1's``.

The layouts are those of ``release-1.1``. The first 16 hex digits of the
SHA-256 of each routed database and netlist are the same as there:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Layout
     - ``final.def``
     - ``final.v``
   * - ``group-11``
     - ``b31e3bad72d81518``
     - ``5cf17524ee2713f4``
   * - ``top-36``
     - ``3fcfcc5ca3e549b3``
     - ``75f770a1a94c3456``
   * - ``eco-1``
     - ``f2f34eee66fbc256``
     - ``acb14cca7c7cae6c``

The ``record`` check of each level found its figures equal to
``runs/signoff.csv`` (15, 18 and 18 figures).

Figures
-------

Every figure of the group and the top equals that of ``release-1.1``. The
ECO top's figures are the same too, except that its bench now catches
every mutant of the control draw.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - ``qsic_lane_group``
     - ``qsic`` (release 1.0.1)
     - ``qsic-eco`` (release 1.1)
   * - Setup / hold, worst over modes and corners
     - +0.375 / +0.096 ns
     - +0.302 / +0.082 ns
     - +0.302 / +0.082 ns
   * - Power at the workload (typ, func)
     - 44.9 mW
     - 216.18 mW
     - 216.19 mW
   * - Static IR drop, worst rail
     - 0.055%
     - 0.72% (VDD)
     - 0.72% (VDD)
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean
   * - Frozen design and goals
     -
     -
     - 6 of 6 unchanged; 269 cells added, 0 moved, 0 removed, 3 resized,
       576 nets rerouted
   * - Bench runs, gate-level runs
     - 11, 16 of 16
     - 17, 24 of 24
     - 17, 24 of 24
   * - Coverage, lines and branches
     - 100%, 100%
     - 97.62%, 95.42%
     - 97.63%, 95.53%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20 (was 19 of 20)
   * - Compare points of the rtl check on random runs
     - 592 of 11,000
     - 146 of 38,422
     - 147 of 38,422

The mutant that the ECO top's bench now catches is number 104 of its
control draw, ``save_valid`` set instead of cleared by ``hold`` in lane 0
of ``u_lanes_sw``. The command's line::

   104,control,caught,"test=bist,cases=cases","rtl/qsic_lane.sv:349: bit 0 of a constant inverted in 'save_valid <= 1'b0;', in the logic of u_lanes_sw.g_lane[0].u_lane.save_valid"

The release top keeps it as a survivor, since release 1.0.1's bench has no
withdrawn request in traffic. The three survivors over all modules are
those of ``release-1.1`` at both tops (``runs/mutants.rst``).

Lines from the ECO top's report::

   PASS  bench        17 of 17 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  frozen       6 of 6 items passed, 385 s
   PASS  gatesim      24 of 24 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 1082 s
   PASS  rtl          7 of 7 items passed, 1327 s
   PASS  drc          3 of 3 items passed, 3198 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Own checks
----------

The own checks gave the lines of ``release-1.1`` on both tops: scan shift
through 24 chains in 1,360 shift cycles, no unknown control output after
the resets in func, iso, off and with the clocks stopped, 7,297 cycles of
the four-state run without an unknown output (and the copy with one clamp
open failing), BIST passing and reporting a stuck cell in each part alone,
108 clamps, and flat timing and the read-back within their limits. The
read-back gave ``sym_ready`` 0.121 ns in the slow model of ``top-36`` and
0.288 ns in that of ``eco-1``, and on the ECO's set::

   ok   timing_func_slow               setup 0.302 against 0.302 (+0.000), hold 0.239 against 0.239 (+0.000)
   ok   timing_func_fast               setup 1.835 against 1.835 (+0.000), hold 0.082 against 0.082 (-0.000)
   ok   timing_shift_fast              setup 5.993 against 5.993 (-0.000), hold 0.082 against 0.082 (-0.000)
   handoff-check: PASS

The BIST and four-state runs of the own checks use release 1.0.1's bench
and vectors on both tops' netlists. Release 1.1's bench, with the
withdrawn request, runs on the ECO's netlists in the sign-off command's
gate-level check.

Step times
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Both levels to GDS, the ECO, timing views and both hand-off sets
     - about 16 minutes (17:02 to 17:17 UTC)
   * - Sign-off of the group
     - about 17 minutes, DRC the longest check (814 s)
   * - Sign-off of the top
     - about 63 minutes (17:34 to 18:37 UTC), DRC the longest check
       (3,773 s)
   * - Sign-off of the ECO top
     - about 54 minutes (18:37 to 19:31 UTC), DRC the longest check
       (3,198 s)
   * - Read-back of both hand-off sets
     - about 1 minute

The CI run ``ci-5d04759`` ran beside this run during its first 23 minutes,
so the steps of that time took longer than on an idle machine.

Skipped, waived or unmet
------------------------

* The lock check was not applicable in the clean clone, which has no
  locked copy beside it.
* DRC density was not checked by the sign-off command (its note).
* Two sentences of the specification's text on a withdrawn BIST request
  are not tested: that a switched lane's busy bit clears when the region
  goes off, and that words and announcements reaching the core during the
  short hold are discarded without a count. The withdrawn request was run
  at the 6.451 ns period only, where the ``trst_n`` cut lands about three
  cycles before the engines would start.
* A first attempt at this run on commit ``08436ed``, before the withdrawn
  request was added, was stopped by hand after the group's SIGNOFF PASS,
  so that the run could be made on the commit with the last bench.
