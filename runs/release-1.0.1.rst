release-1.0.1: the whole sign-off run of the released commit
============================================================

Release 1.0.1 was built and judged by one ``make signoff`` from a clean
clone of commit ``16fbc03``, with an empty build folder, on 8 threads. The
run built the layouts ``group-11`` and ``top-36`` (their DEF files and
netlists are identical to those of the same names in ``runs/top-36.rst``)
and the hand-off set, ran the sign-off command on the group and then on
the top, and then the project's own checks, the read-back of the hand-off
set included. Commits after ``16fbc03`` change only documents and this
record.

Verdicts
--------

::

   SIGNOFF PASS qsic_lane_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   SIGNOFF PASS qsic: 30 passed; not applicable: lock, frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``qsic_lane_group``
     - ``qsic``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup / hold, worst over modes and corners
     - +0.375 / +0.096 ns
     - +0.302 / +0.082 ns
   * - Power at the workload (typ, func)
     - 44.9 mW
     - 216.2 mW with both groups
   * - Static IR drop
     - VDD 0.055%, VSS 0.055% (limit 0.25%)
     - VDD 0.72%, VSS 0.69%, VDD_SW 0.51% (limit 1.35%)
   * - DRC
     - clean, 862 rules
     - clean, groups and SRAMs as black boxes
   * - LVS
     - clean
     - clean, 11 of 11 items
   * - Coverage, lines and branches
     - 100%, 100%
     - 97.6%, 95.4%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - Cells at synthesis
     - 28,089
     - 61,301
   * - Gate-level runs
     - 16 of 16
     - 24 of 24

Lines from the top's report::

   PASS  slack        66 of 66 items passed, 596 s
   PASS  gatesim      24 of 24 items passed, 1159 s
   PASS  ir           3 of 3 items passed, 1389 s
   PASS  lvs          11 of 11 items passed, 1760 s
   PASS  rtl          7 of 7 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 5628 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

IR drop of the top::

   drop/VDD 0.72158 % (at most 1.35), 8.66 mV at _054790_ (1703.52, 1603.21)
   drop/VDD_SW 0.507 % (at most 1.35), 6.08 mV at u_lanes_sw (839.76, 1649.52)
   drop/VSS 0.68767 % (at most 1.35), 8.25 mV at clkbuf_leaf_142_clk (354.124, 804.763)

Both levels summed and scaled by 1.25, the drops are VDD 0.97%, VSS 0.93%
and 0.70% on the switched rail (``VDD_SW`` at the top and ``VDD`` in
``u_lanes_sw``), against 2%. VSS rose from 0.48% on ``top-35``; the drop
analysis was not looked into further, since it is well inside the limit.

Worst setup paths of the top, slow corner
-----------------------------------------

The five worst setup endpoints of the top in ``func`` at the slow corner,
the same in ``func_off``. All are reads of the context banks into their
registers at the macros.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Slack (ns)
     - Start
     - End
   * - +0.302
     - ``u_ctx_mgr.u_banks.g_bank[0].u_sram.u_macro``
     - ``u_ctx_mgr.u_banks.g_bank[0].u_sram.rdata[0]``
   * - +0.307
     - ``u_ctx_mgr.u_banks.g_bank[0].u_sram.u_macro``
     - ``u_ctx_mgr.u_banks.g_bank[0].u_sram.rdata[1]``
   * - +0.310
     - ``u_ctx_mgr.u_banks.g_bank[0].u_sram.u_macro``
     - ``u_ctx_mgr.u_banks.g_bank[0].u_sram.rdata[2]``
   * - +0.312
     - ``u_ctx_mgr.u_banks.g_bank[1].u_sram.u_macro``
     - ``u_ctx_mgr.u_banks.g_bank[1].u_sram.rdata[2]``
   * - +0.316
     - ``u_ctx_mgr.u_banks.g_bank[1].u_sram.u_macro``
     - ``u_ctx_mgr.u_banks.g_bank[1].u_sram.rdata[6]``

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Check
     - Result
     - Figure
   * - ``make scan-sim``
     - pass
     - 24 chains, 19,013 flops
   * - ``make reset-sim``
     - pass
     - no unknown output in func, iso, off and with clocks stopped
   * - ``make iso-sim``
     - pass
     - 7,297 cycles without an unknown output, and the copy with one clamp
       open fails as it must
   * - ``make bist-sim``
     - pass
     - 2,693 cycles, and a stuck cell in each part is reported
   * - ``make iso-check``
     - pass
     - 108 clamps
   * - ``make flat-timing``
     - pass
     - setup +0.180 ns (``sym_ready`` at the slow corner), hold +0.055 ns
       (fast). It times the mode files flat in the layout tool's timer, so
       its budget reference and output-budget derating differ from
       sign-off's (``runs/top-36.rst``).
   * - ``make handoff-check``
     - pass
     - 23 of 23 rules. Flat timing of the hand-off set equals sign-off's
       figures in every mode and corner: func setup +0.302 ns slow and
       +1.794 ns fast, hold +0.239 and +0.082 ns.

Step times
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Both levels to GDS, timing views and the hand-off set, with each
       mode's constraints at each corner
     - about 13 minutes (01:17 to about 01:30 UTC)
   * - Sign-off of the group
     - about 23 minutes, DRC the longest check (1,379 s)
   * - Sign-off of the top
     - about 94 minutes (01:53 to about 03:27 UTC), DRC the longest check (5,628 s)
   * - Own checks
     - about 3 minutes

``make signoff`` ran 2 hours 14 minutes in all (8,016 s) and ended with
a status of 0.

Skipped, waived or unmet
------------------------

* The lock check was not applicable in the clean clone, which has no
  locked copy beside it. In the project's own checkout it passes at both
  levels.
* DRC density was not checked by the sign-off command (its note).
* The continuous-integration script was not run in full after these
  changes, so its time is not measured again.
