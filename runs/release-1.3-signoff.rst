release-1.3-signoff: make signoff of both configurations from a clean clone
===========================================================================

Release 1.3 and the eight-lane derivative were built and judged by one
``make signoff`` from a clean clone of commit ``784be3d``, with an empty
build folder, on 8 threads, from 23:50 to 03:15 UTC. The lock check
compared the limits at every level. The run ended with a status of 0 after
12,304 s.

It follows a ``make signoff`` of commit ``8aa406e`` that failed the
derivative's own check ``bist-sim``, whose gate-level runs compiled the top
bench without the derivative's lane define (mended in ``784be3d``). On
``qsic8-top-16`` the BIST run compiled without the define still fails the
check that the withdrawn requests meet every lane, as it must.

Verdicts
--------

::

   SIGNOFF PASS qsic_lane_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS qsic: 31 passed; not applicable: frozen, rebuilt, faults
   handoff-check: PASS
   SIGNOFF PASS qsic8_lane_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS qsic8: 31 passed; not applicable: frozen, rebuilt, faults
   handoff-check: PASS

The ``record`` check of every level found its figures equal to
``runs/signoff.csv`` (15, 18, 15 and 18 figures).

Layouts
-------

The routed databases have the hashes recorded in ``runs/release-1.3.rst``.
The first 16 hex digits of the SHA-256 of each routed database and netlist:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Layout
     - ``final.def``
     - ``final.v``
   * - ``group-11``
     - ``b31e3bad72d81518``
     - ``5cf17524ee2713f4``
   * - ``top-38``
     - ``cea08dd82f1a132d``
     - ``a41151d2d20a9784``
   * - ``qsic8-group-06``
     - ``0e5d7a0e119b2d90``
     - ``7fdd61b314d91b7b``
   * - ``qsic8-top-16``
     - ``348c3341fa0c4ace``
     - ``94bd4fd27bbdecf3``

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``qsic_lane_group``
     - ``qsic``
     - ``qsic8_lane_group``
     - ``qsic8``
   * - Setup / hold, worst over modes and corners
     - +0.375 / +0.096 ns
     - +0.282 / +0.084 ns
     - +0.333 / +0.093 ns
     - +0.260 / +0.077 ns
   * - Static IR drop
     - 0.055%
     - VDD 0.93%, VSS 0.62%, VDD_SW 0.51%
     - 0.11%
     - VDD 0.71%, VSS 0.81%, VDD_SW 0.89%
   * - Power at the workload (typ, func)
     - 44.9 mW
     - 215.8 mW
     - 88.2 mW
     - 384.2 mW
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean
     - clean, clean
   * - Bench runs, gate-level runs
     - 12, 18 of 18
     - 17, 24 of 24
     - 12, 18 of 18
     - 17, 24 of 24
   * - Coverage, lines and branches
     - 100%, 100%
     - 97.6%, 95.6%
     - 100%, 100%
     - 97.6%, 95.6%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 26 of 30, 18 of 20

Every figure equals that of the whole runs in ``runs/release-1.3.rst``.
The release top had not had a whole run on the bench with the check of
memory accesses in the hold (commit ``24b2471``); this is that run.

Own checks
----------

On ``top-38``: scan shift through 24 chains in 1,361 shift cycles, no
unknown control output after the resets in func, iso, off and with the
clocks stopped, 7,299 cycles of the four-state run without an unknown
output, with the copy with one clamp open failing, BIST of 16 memories
passing and a stuck cell in each part reported alone, 108 clamps, flat
timing in every mode and corner (setup +0.277 ns, hold +0.084 ns) and the
read-back of the hand-off set (23 of 23 rules).

On ``qsic8-top-16``: scan shift through 24 chains in 1,992 shift cycles,
the resets in all four modes, 7,299 cycles of the four-state run and the
open-clamp copy failing, BIST of 24 memories passing and each stuck cell
reported alone, the clamp structure, flat timing (setup +0.220 ns, hold
+0.077 ns) and the read-back (23 of 23 rules). The lines of the
derivative's BIST run::

   BIST covered every word of 24 of 24 memories
   BIST in traffic: memory accesses in the hold not checked, the memory model keeps no watch
   bist-sim sound memories: PASS
   bist-sim stuck cell in top: PASS, BIST reports fail_top 1 fail_aon 0 fail_sw 0
   bist-sim stuck cell in aon: PASS, BIST reports fail_top 0 fail_aon 1 fail_sw 0
   bist-sim stuck cell in sw: PASS, BIST reports fail_top 0 fail_aon 0 fail_sw 1

The lines with an unknown ``res_i`` in the same output come from the
four-state run on the copy with one clamp open, which must fail. They are
printed with the prefix ``open clamp, must fail:``.

Step times
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - All four levels to GDS, timing views and both hand-off sets
     - about 12 minutes (23:50 to 00:02 UTC)
   * - Sign-off of ``qsic_lane_group``
     - about 12 minutes, DRC the longest check (704 s)
   * - Sign-off of ``qsic``
     - about 55 minutes (00:14 to 01:09 UTC), DRC 3,306 s
   * - Sign-off of ``qsic8_lane_group``
     - about 32 minutes, DRC 1,891 s
   * - Sign-off of ``qsic8``
     - about 92 minutes (01:42 to 03:14 UTC), DRC 5,495 s

Skipped, waived or unmet
------------------------

* DRC density was not checked by the sign-off command (its note).
* The own gate-level BIST runs use the kit's memory model, which keeps no
  watch, so they do not check for memory accesses in the hold. The
  sign-off command's gate-level runs use the bench's model and check it.
* No CI ran from this clone. ``.ci/run`` ran from a clean clone of the
  next commit, which adds this record (``runs/ci-d05e71a.rst``).
