release-1.1: the whole sign-off run of release 1.1
==================================================

Release 1.1 was built and judged by one ``make signoff`` from a clean
clone of commit ``98ae9cd``, with an empty build folder, on 8 threads. The
run built release 1.0.1's layouts ``group-11`` and ``top-36`` and their
hand-off set, the ECO layout ``eco-1`` on ``top-36`` and its hand-off set,
ran the sign-off command on the group, the top and the ECO top, and ran
the project's own checks on both tops, the read-back of both hand-off sets
included. Commits after ``98ae9cd`` change the CI script, documents and
run records, and add two tests to the ECO's bench, which the last section
covers.

Verdicts
--------

::

   SIGNOFF PASS qsic_lane_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF PASS qsic: 30 passed; not applicable: lock, frozen, rebuilt, faults

   SIGNOFF PASS qsic-eco: 31 passed; not applicable: lock, rebuilt, faults

``make signoff`` ended with a status of 0 after 8,660 s. Every own check
passed on both tops.

The ``record`` check of each level compared the run's figures with
``runs/signoff.csv`` and found them equal within its tolerances (15, 18
and 18 figures), so the three layouts are the ones recorded for
``group-11``, ``top-36`` and ``eco-1``. The first 16 hex digits of the
SHA-256 of the routed databases and netlists of this run are below, for a
later run to compare with.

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

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - ``qsic_lane_group``
     - ``qsic`` (release 1.0.1)
     - ``qsic-eco`` (release 1.1)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup / hold, worst over modes and corners
     - +0.375 / +0.096 ns
     - +0.302 / +0.082 ns
     - +0.302 / +0.082 ns
   * - ``sym_ready`` after its 3.5 ns budget, slow corner
     -
     - +0.370 ns
     - +0.538 ns
   * - Power at the workload (typ, func)
     - 44.9 mW
     - 216.18 mW with both groups
     - 216.19 mW with both groups
   * - Static IR drop
     - VDD 0.055%, VSS 0.055% (limit 0.25%)
     - VDD 0.72%, VSS 0.69%, VDD_SW 0.51% (limit 1.35%)
     - the same as the top
   * - DRC
     - clean, 862 rules
     - clean, groups and SRAMs as black boxes
     - clean, the same
   * - LVS
     - clean
     - clean, 252,169 instances, 80,129 nets
     - clean, 252,260 instances, 80,398 nets
   * - Frozen design
     -
     -
     - ports, pins, pin order, outline, placement and clock tree: 0
       changes each
   * - Goals of the ECO
     -
     -
     - 269 cells added (at most 320), 0 moved, 0 removed, 576 nets
       rerouted (at most 640)
   * - Coverage, lines and branches
     - 100%, 100%
     - 97.62%, 95.42%
     - 97.63%, 95.53%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Compare points of the rtl check on random runs
     - 592 of 11,000
     - 146 of 38,422
     - 147 of 38,422
   * - Cells at synthesis
     - 28,089
     - 61,301
     - 61,311 (patched RTL)
   * - Gate-level runs
     - 16 of 16
     - 24 of 24
     - 24 of 24

Lines from the ECO top's report::

   PASS  slack        66 of 66 items passed, 272 s
   PASS  frozen       6 of 6 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 504 s
   PASS  ir           3 of 3 items passed, 746 s
   PASS  lvs          11 of 11 items passed, 866 s
   PASS  rtl          7 of 7 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 2972 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Of the rtl check's compare points, those that rest on the command's
random runs are not proved. They are products of the correlator's mixers
and metrics at the top, and bits of the lanes' timing accumulators in the
group, whose count of 592 had not been recorded before. The count moves
from run to run with how far each proof gets within its time: the ECO
leaves the correlator as it was, yet the top gave 146 and the ECO top 147.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - ``top-36``
     - ``eco-1``
   * - ``make scan-sim``
     - pass, 24 chains, 19,013 flops, 1,360 shift cycles
     - pass, the same
   * - ``make reset-sim``
     - pass, no unknown output in func, iso, off and with clocks stopped
     - pass, the same
   * - ``make iso-sim``
     - pass, 7,297 cycles without an unknown output, and the copy with
       one clamp open fails as it must
     - pass, the same
   * - ``make bist-sim``
     - pass, and a stuck cell in each part is reported
     - pass, the same
   * - ``make iso-check``
     - pass, 108 clamps
     - pass, 108 clamps
   * - ``make flat-timing``
     - pass, setup +0.180 ns (``sym_ready``, slow), hold +0.055 ns (fast)
     - pass, setup +0.301 ns (slow), hold +0.055 ns (fast)
   * - ``make handoff-check``
     - pass, 23 of 23 rules, ``sym_ready`` 0.121 ns in the slow model
     - pass, 23 of 23 rules, ``sym_ready`` 0.288 ns in the slow model

``make eco-handoff`` printed ``the abstract of the ECO top equals release
1.0.1's``. The read-back of the ECO's hand-off set timed it flat to the
sign-off figures of the ECO top in every mode and corner::

   ok   timing_func_slow               setup 0.302 against 0.302 (+0.000), hold 0.239 against 0.239 (+0.000)
   ok   timing_func_fast               setup 1.835 against 1.835 (+0.000), hold 0.082 against 0.082 (-0.000)
   ok   timing_shift_fast              setup 5.993 against 5.993 (-0.000), hold 0.082 against 0.082 (-0.000)

Step times
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Both levels to GDS, the ECO, timing views and both hand-off sets
     - about 24 minutes (11:54 to about 12:18 UTC)
   * - Sign-off of the group
     - about 19 minutes, DRC the longest check (1,115 s)
   * - Sign-off of the top
     - about 50 minutes (12:37 to 13:26 UTC), DRC the longest check (2,968 s)
   * - Sign-off of the ECO top
     - about 50 minutes (13:26 to 14:16 UTC), DRC the longest check (2,972 s)
   * - Read-back of both hand-off sets
     - about 2 minutes

The other own checks ran beside the sign-off command. The CI run
``ci-1c50fc5`` ran on the same machine during the first 25 minutes of the
sign-off, so those step times are longer than on an idle machine.

Skipped, waived or unmet
------------------------

* The lock check was not applicable in the clean clone, which has no
  locked copy beside it.
* DRC density was not checked by the sign-off command (its note).
* The bench of this run did not test a clear during the BIST hold, nor a
  clear of a counter at 0xFFFF in the same cycle as one of its events. The
  next section adds both.

Two tests added after the run
-----------------------------

Commits ``438b9c7`` to ``d9a4dec`` add the two outcomes of the interface
page that the bench of ``98ae9cd`` left untested. Neither changes the RTL,
its patch or a layout script, so the layouts of this run stand. Release
1.0.1's vectors stay byte for byte as committed.

* The model served no AXI access at all while the core was held for BIST,
  though the interface page serves status and counter accesses there. No
  vector of release 1.0.1 has an access in the hold, so none was wrong. The
  model now serves those accesses in the hold and holds back the ones that
  reach the context banks.
* The ``bist`` run of release 1.1 counts five dropped words and three late
  announcements before the hold. In the hold it reads ``STATUS`` (held),
  reads ``DROP_SYMBOL`` (5), clears it and reads 0 in the next access, and
  writes ``DROP_WINDOW`` with strobe 0x3, which gets SLVERR and leaves 3.
* The ``axi`` run takes ``DROP_SYMBOL`` to 0xFFFF a second time with one
  word a cycle, and clears it while the words go on, so the clear meets an
  event in its cycle wherever it acts. A read 48 lines later must give
  exactly 0x30; a clear that lost its own cycle's event gives 0x2F. The run
  grew from 102,198 to 168,700 lines.

The sign-off command then ran its bench, coverage, mutant and gate-level
checks of the ECO top on commit ``d9a4dec``, with the layouts of this run,
as two ``--only`` runs on 4 cores (``eco-tests-bench`` and
``eco-tests-gates``)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 45 s
   PASS  gatesim      24 of 24 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 684 s

Coverage stayed at 97.63% of lines and 95.53% of branches, and the mutants
at 27 of 30 and 19 of 20 in control, with the same four survivors. A copy
of the patched ``qsic_regs`` with the clear gated off in the hold and a
clear at 0xFFFF that loads 0 fails both runs, and nothing else::

   axi:  BENCH FAIL AXI read 002c (axi.txt line 779, start line 166172, issued line 166172): rdata expected 00000030 got 0000002f (mask ffffffff)
   bist: BENCH FAIL AXI read 002c (axi.txt line 8, start line 6088, issued line 6094): rdata expected 00000000 got 00000005 (mask ffffffff)

The rest of the sign-off did not run again on ``d9a4dec``; the bench
change reaches none of its other checks. The same-cycle rule at 0xFFFF is
tested with an event in every cycle, not swept over offsets, since each try
needs 65,535 events.

The whole release run was made again on commit ``a95daab``, with these
two tests and a third, a BIST request withdrawn in traffic, as
``release-1.1-2`` (``runs/release-1.1-2.rst``). It built the same layouts
and passed every check.
